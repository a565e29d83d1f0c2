#!/usr/bin/env python3
import argparse
import copy
import hashlib
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cone  # noqa: E402
import layout  # noqa: E402
import liberty  # noqa: E402
import logic  # noqa: E402
import netlist  # noqa: E402
import rectify  # noqa: E402
import spares  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--netlist", required=True, help="shipped netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="shipped DEF")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in function mode")
    parser.add_argument("--skip-port", action="append", default=[], help="output port not compared")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of patterns in each of four blocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=45.0,
                        help="um (Manhattan) from the centroid of a patch cell's pins to its spare")
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--depth", type=int, default=8,
                        help="gates searched before the endpoints for a net to drive anew")
    parser.add_argument("--min-match", type=float, default=0.98)
    parser.add_argument("--logic", required=True, help="patch logic written for the mapping")
    parser.add_argument("--spare-types", help="spare masters open to the mapping, written with --logic")
    parser.add_argument("--mapped", help="the mapped patch logic; without it the run stops after --logic")
    parser.add_argument("--out", help="patch.json")
    parser.add_argument("--summary", help="summary report")
    return parser.parse_args()


class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def __call__(self, text=""):
        print(text)
        self.lines.append(text)

    def write(self):
        if self.path:
            with open(self.path, "w") as stream:
                stream.write("\n".join(self.lines) + "\n")


def main():
    args = parse_args()
    started = time.time()
    report = Report(args.summary)
    cells = liberty.read_liberty(args.liberty, args.macro_liberty)
    hold = {}
    for item in args.hold:
        port, _, level = item.partition("=")
        hold[port] = int(level)
    patterns = logic.Patterns(args.words, args.seed)
    mask = patterns.mask

    # NETLISTS AND PATTERNS
    new = logic.Design(netlist.read_netlist(args.new), cells, hold)
    shipped = logic.Design(netlist.read_netlist(args.netlist), cells, hold)
    new_values = new.simulate(patterns)
    shipped_values = shipped.simulate(patterns)
    new_ends = new.endpoints(new_values, mask, args.skip_port)
    shipped_ends = shipped.endpoints(shipped_values, mask, args.skip_port)
    report("patterns: %d, from seed %d" % (patterns.width, args.seed))

    # REGISTER MATCH
    new_keys = set(register.key for register in new.registers.values() if not spares.SPARE.match(register.inst))
    shipped_registers = {register.key: register for register in shipped.registers.values()
                         if not spares.SPARE.match(register.inst)}
    matched = new_keys & set(shipped_registers)
    rate = len(matched) / max(1, len(shipped_registers))
    report("registers: %d new, %d shipped, %d matched by name (%.1f%% of the shipped)"
           % (len(new_keys), len(shipped_registers), len(matched), 100 * rate))
    if rate < args.min_match:
        raise SystemExit("error: only %d of %d shipped registers match by name; the netlists do not belong together"
                         % (len(matched), len(shipped_registers)))
    added = sorted(new_keys - set(shipped_registers))
    removed = sorted(set(shipped_registers) - new_keys)

    # CHANGED ENDPOINTS
    changed = []
    for name, value in sorted(new_ends.items()):
        if name.startswith("reg:") and name[4:] in added:
            continue
        if name not in shipped_ends:
            if name.startswith("async:") and name.split(":", 1)[1].split("/")[0] in added:
                continue
            raise SystemExit("error: endpoint %s of the new netlist has no shipped counterpart" % name)
        if value != shipped_ends[name]:
            if value is None or shipped_ends[name] is None:
                raise SystemExit("error: endpoint %s is connected in one netlist only" % name)
            changed.append(name)
    report("changed endpoints: %d, new registers: %d, registers gone from the new netlist: %d"
           % (len(changed), len(added), len(removed)))
    for name in removed:
        report("  left in place: %s" % name)
    if not changed and not added:
        raise SystemExit("error: the new netlist does not differ from the shipped one in any endpoint")

    # CONES
    placement = layout.Placement(args.def_file, layout.read_lef_sizes(args.lef))
    anchors = {name: endpoint_anchor(name, shipped, placement) for name in changed}
    ports_changed = set(name[4:] for name in changed if name.startswith("out:"))
    candidates = cone.Candidates(shipped, shipped_values, mask, ports_changed)
    rectifier = rectify.Rectifier(new, new_values, shipped, shipped_values, new_ends, patterns, args.skip_port,
                                  args.depth, set(added), candidates)
    report("rectification points:")
    points, rest = rectifier.search(changed, lambda name: endpoint_net(new, name),
                                    lambda net: bool(candidates.find(new_values.get(net, 0))), report)
    for old, _, _ in points:
        anchors["net:" + old] = net_place(shipped, placement, old)

    def choose(found, endpoint):
        anchor = anchors.get(endpoint)
        return min(found, key=lambda item: (scan_only(shipped, item[0]), item[1],
                                            spares.distance(net_place(shipped, placement, item[0]), anchor)
                                            if anchor else 0, item[0]))

    # A register whose data comes through hold buffers gets its new data ahead of them.
    endpoint_nets = []
    heads = {}
    for name in rest:
        head = None
        if name.startswith("reg:"):
            data = rectifier.shipped_endpoint_net(name)
            head = rectify.buffer_head(shipped, data)
            if head == data or len(shipped.loads.get(data, [])) != 1 or head in rectifier.barred:
                head = None
        if head:
            anchors["net:" + head] = anchors[name]
            heads["net:" + head] = endpoint_net(new, name)
            chain = head
            while chain != data:
                rectifier.barred.add(chain)
                load = shipped.netlist.instances[shipped.loads[chain][0][0]]
                chain = load.pins[shipped.cell_of(load).outputs[0]]
            rectifier.barred.add(data)
        else:
            endpoint_nets.append((name, endpoint_net(new, name)))
    candidates = cone.Candidates(shipped, shipped_values, mask, ports_changed | rectifier.barred)

    # PATCH LOGIC
    # The first section holds every plain cone and the data of every new flop; each cofactor gets a section
    # of its own, whose nets carry other values.
    main_patch = cone.Patch()
    sections = [main_patch]
    outputs = []
    kept_old = []
    fresh_nets = {}
    walk = []
    for old, fresh, form in points:
        name = "net:" + old
        fresh_nets[name] = fresh
        if form is None:
            walk.append((name, fresh))
            outputs.append((name, ("net", 0, fresh)))
        elif form[0] == "split":
            _, operator, term, inverted = form
            report("  %s keeps its old logic, %s with %s%s" % (old, operator.upper(), "~" if inverted else "", term))
            walk.append((name, term))
            outputs.append((name, (operator, inverted, old, 0, term)))
            kept_old.append(old)
        else:
            _, register, select, active, qn = form
            report("  %s keeps its old logic but where the new register %s switches it" % (old, register.key))
            branch = new.simulate(patterns, {"reg:" + register.key: mask if active else 0})
            section = cone.extract(new, branch, candidates, choose, [(name, fresh)], set(added), mask,
                                   args.max_cells, preset={qn: select}, follow_flops=False, prune=True)
            sections.append(section)
            walk.append(("reg:" + register.key, new.netlist.instances[register.inst].pins.get("D")))
            outputs.append((name, ("mux", register.key, select, len(sections) - 1, fresh, old)))
            kept_old.append(old)
    for name, net in list(heads.items()) + endpoint_nets:
        fresh_nets[name] = net
        walk.append((name, net))
        outputs.append((name, ("net", 0, net)))
    for section in sections[1:]:
        for register in section.flops.values():
            walk.append(("reg:" + register.key, new.netlist.instances[register.inst].pins.get("D")))
    cone.extract(new, new_values, candidates, choose, walk, set(added), mask, args.max_cells, patch=main_patch)
    named = set(name for name, _ in outputs)
    for name, net in main_patch.endpoints:
        fresh_nets.setdefault(name, net)
        if name not in named:
            outputs.append((name, ("net", 0, net)))
            named.add(name)
    flops = {}
    for section in sections:
        flops.update({register.key: register for register in section.flops.values()})
    missing = [key for key in added if key not in flops]
    if missing:
        report("new registers that no changed endpoint reads, left out: %s" % ", ".join(missing))
    if not outputs:
        raise SystemExit("error: the new netlist does not differ from the shipped one in any endpoint")
    ports = cone.write_logic(sections, outputs, new, args.logic)
    summary = PatchSummary(sections, outputs, fresh_nets, flops, kept_old)
    write_constraints(args.logic, [port for port, net in ports["cuts"].items() if net.startswith("old:")])
    report("patch logic: %d cells of the new netlist, %d cut points, %d new flops, %d endpoints"
           % (len(summary.cells), len(summary.cuts), len(flops), len(outputs)))
    for name, _ in outputs:
        report("  %-48s cone %d cells" % (name, max(section.cone_sizes.get(name, 0) for section in sections)))
    pool = spares.Pool(spares.free_spares(shipped, placement), args.reach)
    if args.spare_types:
        logic_types = sorted(set("%s_ASAP7_75t_L" % kind for kind in pool.families()
                                 if shipped.cells.get("%s_ASAP7_75t_L" % kind) is not None
                                 and shipped.cells["%s_ASAP7_75t_L" % kind].kind == "comb"))
        with open(args.spare_types, "w") as stream:
            stream.write("\n".join(logic_types) + "\n")
    if not args.mapped:
        report.write()
        return 0

    # MAPPED PATCH
    mapped = netlist.read_netlist(args.mapped, "metal_patch")
    expected = set(ports["cuts"]) | set(ports["flops"]) | set(ports["outputs"])
    if set(mapped.ports) != expected:
        raise SystemExit("error: the ports of %s differ from those of %s; map the patch logic again"
                         % (args.mapped, args.logic))
    result = build_patch(args, report, mapped, ports, summary, new, shipped, placement, pool, anchors, cells)
    if result is None:
        return 1
    patch_json, origin_keys = result

    # SELF-CHECK
    # The patterns that found the patch are run again, and a second set from another seed, so that a
    # condition that the first set missed shows here rather than at sign-off.
    patched = apply_patch(shipped.netlist, patch_json)
    check = logic.Design(patched, cells, hold, register_keys=origin_keys)
    for seed in (args.seed, args.seed + 1000):
        fresh = patterns if seed == args.seed else logic.Patterns(args.words, seed)
        expected = new_ends if seed == args.seed else new.endpoints(new.simulate(fresh), fresh.mask, args.skip_port)
        check_ends = check.endpoints(check.simulate(fresh), fresh.mask, args.skip_port)
        wrong = [name for name, value in expected.items() if check_ends.get(name, -1) != value]
        if wrong:
            raise SystemExit("error: with patterns of seed %d the patched shipped netlist differs from the new "
                             "netlist at %d endpoints: %s" % (seed, len(wrong), ", ".join(sorted(wrong)[:20])))
    for cell in patch_json["cells"]:
        clock = cell["connect"].get("CLK")
        if clock and clock not in check.clock_nets:
            raise SystemExit("error: spare flop %s is clocked from %s, which is no clock net" % (cell["inst"], clock))
    report("self-check: %d endpoints of the patched shipped netlist equal the new netlist's in %d patterns "
           "of seed %d and %d of seed %d" % (len(new_ends), patterns.width, args.seed, patterns.width,
                                            args.seed + 1000))
    with open(args.out, "w") as stream:
        json.dump(patch_json, stream, indent=1)
        stream.write("\n")
    report("run time: %.0f s" % (time.time() - started))
    report.write()
    return 0


def write_constraints(logic_path, late_ports):
    """Where the patch joins a net's old logic, that logic sits on a path the layout already closed, so the
    mapping puts it on the fastest input of the fewest gates."""
    path = os.path.splitext(logic_path)[0] + ".sdc"
    if not late_ports:
        if os.path.exists(path):
            os.remove(path)
        return
    with open(path, "w") as stream:
        stream.write("create_clock -name patch -period 500\n")
        stream.write("set_input_delay -clock patch 0 [all_inputs]\n")
        stream.write("set_input_delay -clock patch 400 [get_ports {%s}]\n" % " ".join(late_ports))
        stream.write("set_output_delay -clock patch 0 [all_outputs]\n")


class PatchSummary:
    def __init__(self, sections, outputs, fresh_nets, flops, kept_old):
        self.cells = set(name for section in sections for name in section.cells)
        self.cuts = set(item[0] for section in sections for item in section.cuts.values())
        self.endpoints = [(name, fresh_nets[name]) for name, _ in outputs]
        self.flops = flops
        self.kept_old = kept_old


# PLACES

def endpoint_net(design, name):
    kind, _, rest = name.partition(":")
    if kind == "out":
        return rest
    if kind == "reg":
        register = register_by_key(design, rest)
        if register.data_pins != ["D"]:
            raise SystemExit("error: register %s of the new netlist is a scan flop" % register.inst)
        return design.netlist.instances[register.inst].pins.get("D")
    inst, _, pin = rest.rpartition("/")
    if kind == "async":
        return design.netlist.instances[register_by_key(design, inst).inst].pins.get(pin)
    return design.netlist.instances[inst].pins.get(pin)


def register_by_key(design, key):
    for register in design.registers.values():
        if register.key == key:
            return register
    raise SystemExit("error: no register %s" % key)


def endpoint_pin(design, name):
    """The shipped instance and pin that an endpoint names."""
    kind, _, rest = name.partition(":")
    if kind == "reg":
        return register_by_key(design, rest).inst, "D"
    inst, _, pin = rest.rpartition("/")
    if kind == "async":
        return register_by_key(design, inst).inst, pin
    return inst, pin


def endpoint_anchor(name, design, placement):
    if name.startswith("out:"):
        return placement.pins.get(name[4:]) or net_place(design, placement, name[4:])
    inst, pin = endpoint_pin(design, name)
    cell = design.cell_of(design.netlist.instances[inst])
    if cell.kind == "macro":
        return net_place(design, placement, design.netlist.instances[inst].pins.get(pin))
    return placement.centres[inst]


def net_place(design, placement, net):
    driver = design.drivers.get(net)
    if driver is None:
        return (0.0, 0.0)
    if driver[0] == "port":
        return placement.pins.get(driver[1], (0.0, 0.0))
    return placement.centres.get(driver[0], (0.0, 0.0))


def scan_only(design, net):
    """Nets read only by scan inputs and lockup latches serve no function."""
    loads = design.loads.get(net, [])
    if not loads:
        return 1
    for inst, pin in loads:
        if inst == "port":
            return 0
        cell = design.cell_of(design.netlist.instances[inst])
        if cell is None or not (pin == "SI" or cell.kind == "latch"):
            return 0
    return 1


def centroid(places):
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


# PATCH

class NetNames:
    def __init__(self, shipped):
        self.count = 0
        self.taken = set(shipped.drivers) | set(shipped.loads)
        self.new = []

    def make(self):
        while True:
            self.count += 1
            name = "metal_eco_%d" % self.count
            if name not in self.taken:
                self.new.append(name)
                return name


def build_patch(args, report, mapped, ports, patch, new, shipped, placement, pool, anchors, cells):
    names = NetNames(shipped)

    # MAPPED NETS
    alias = {}
    for instance in list(mapped.instances.values()):
        if instance.master == "assign":
            alias[instance.pins["Y"]] = instance.pins["A"]
            del mapped.instances[instance.name]
        else:
            cell = cells.get(instance.master)
            if cell is not None and cell.kind == "comb" and len(cell.inputs) == 1 and \
                    cell.functions.get(cell.outputs[0], "").strip("() ") == cell.inputs[0]:
                alias[instance.pins[cell.outputs[0]]] = instance.pins[cell.inputs[0]]
                del mapped.instances[instance.name]
            elif cell is not None and cell.kind == "comb" and not cell.inputs:
                alias[instance.pins[cell.outputs[0]]] = "1'b%s" % liberty.evaluate(
                    liberty.parse_function(cell.functions[cell.outputs[0]]), {}, 1)
                del mapped.instances[instance.name]

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    flop_keys = {port: key for port, key in ports["flops"].items()}
    patch_cells = []
    families = set(pool.families())
    for instance in mapped.instances.values():
        kind = spares.family(instance.master)
        if kind not in families:
            raise SystemExit("error: the mapping used %s, which no free spare offers" % instance.master)
        patch_cells.append({"origin": instance.name, "family": kind, "pins": dict(instance.pins),
                            "cell": cells[instance.master]})
    driven = {}
    for item in patch_cells:
        for pin in item["cell"].outputs:
            net = item["pins"].get(pin)
            if net:
                driven[net] = item

    # REAL NETS
    real = {}

    def real_net(net):
        net = resolve(net)
        if net in real:
            return real[net]
        if net in ports["cuts"] and ports["cuts"][net].startswith("old:"):
            real[net] = old_net(ports["cuts"][net][4:])
        elif net in ports["cuts"]:
            real[net] = ports["cuts"][net]
        elif net in CONSTANT_NETS:
            real[net] = net
        elif net in flop_keys:
            real[net] = ("flop", flop_keys[net])
        elif net in driven:
            real[net] = names.make()
        else:
            raise SystemExit("error: net %s of the mapped patch has no driver" % net)
        return real[net]

    # A replaced net whose old logic the patch still reads keeps its old driver on a net of its own.
    moved = {}

    def old_net(net):
        if net not in moved:
            moved[net] = names.make()
            driver = shipped.drivers[net]
            rewires.append({"inst": driver[0], "pin": driver[1], "net": moved[net]})
        return moved[net]

    rewires = []
    for old in patch.kept_old:
        old_net(old)
    new_flops = {}
    for register in patch.flops.values():
        new_flops[register.key] = {"origin": register.inst, "key": register.key, "D": None, "QN": names.make(),
                                   "register": register}
    endpoint_of_port = {port: name for port, name in ports["outputs"].items()}
    disconnects = []
    port_drives = []
    for port, name in sorted(endpoint_of_port.items(), key=lambda item: int(item[0][1:])):
        source = resolve(port)
        if name.startswith("reg:") and name[4:] in new_flops:
            new_flops[name[4:]]["D"] = source
            continue
        if name.startswith("out:") or name.startswith("net:"):
            port_drives.append((name, source))
            continue
        inst, pin = endpoint_pin(shipped, name)
        rewires.append({"endpoint": name, "inst": inst, "pin": pin, "source": source})

    # OUTPUT PORTS
    # A port's own net keeps its name, so the patch cell that drives it takes that net and the old driver
    # lets go; a port that only repeats an existing net needs a buffer of its own.
    for name, source in port_drives:
        port_net = name[4:]
        if source in driven and resolve(source) not in real:
            real[resolve(source)] = port_net
        elif source in flop_keys and not isinstance(real.get(source), str):
            new_flops[flop_keys[source]]["QN"] = port_net
            real[source] = ("flop", flop_keys[source])
        elif name.startswith("net:"):
            # An internal net that repeats an existing one hands its loads over to it.
            for inst, pin in shipped.loads.get(port_net, []):
                if inst == "port":
                    raise SystemExit("error: net %s drives an output port and cannot hand over its loads" % port_net)
                rewires.append({"endpoint": name, "inst": inst, "pin": pin, "source": source})
            continue
        else:
            buffer_family = smallest(families, "BUF")
            if buffer_family is None:
                raise SystemExit("error: output %s needs a buffer and no spare buffer is free" % port_net)
            item = {"origin": port_net, "family": buffer_family,
                    "pins": {"A": source, "Y": "__port__" + port_net},
                    "cell": cells[buffer_family + "_ASAP7_75t_L"]}
            patch_cells.append(item)
            driven["__port__" + port_net] = item
            real["__port__" + port_net] = port_net
        driver = shipped.drivers.get(port_net)
        if port_net in moved:
            continue
        if driver and driver[0] != "port":
            others = [load for load in shipped.loads.get(port_net, []) if load[0] != "port"]
            if others and name.startswith("out:"):
                separate = names.make()
                rewires.append({"inst": driver[0], "pin": driver[1], "net": separate})
                for inst, pin in others:
                    rewires.append({"inst": inst, "pin": pin, "net": separate})
            else:
                disconnects.append({"inst": driver[0], "pin": driver[1]})

    for key, flop in new_flops.items():
        if flop["D"] is None:
            raise SystemExit("error: new register %s has no next-state logic in the patch" % key)

    # PLACEMENT ORDER
    # Spare flops go first, near the endpoints they feed and the cut points their data comes from; gates
    # then follow from the endpoints back, each near its placed loads and its cut inputs.
    fixed = {}
    for item in rewires:
        if "endpoint" in item:
            fixed.setdefault(resolve(item["source"]), []).append(anchors[item["endpoint"]])
    for name, source in port_drives:
        target = "__port__" + name[4:] if "__port__" + name[4:] in driven else resolve(source)
        fixed.setdefault(target, []).append(anchors[name])
    cut_places = {port: net_place(shipped, placement, net.split(":", 1)[-1]) for port, net in ports["cuts"].items()}
    loads_of = {}
    for item in patch_cells:
        for pin in item["cell"].inputs:
            net = item["pins"].get(pin)
            if net:
                loads_of.setdefault(resolve(net), []).append(item)

    def forward_anchors(start):
        found, stack, seen = [], [start], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found += fixed.get(net, [])
            for load in loads_of.get(net, []):
                stack += [resolve(load["pins"][pin]) for pin in load["cell"].outputs if load["pins"].get(pin)]
        return found

    def backward_cuts(start):
        found, stack, seen = [], [start], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in cut_places:
                found.append(cut_places[net])
            item = driven.get(net)
            if item is not None:
                stack += [resolve(item["pins"][pin]) for pin in item["cell"].inputs if item["pins"].get(pin)]
        return found

    # ORIGINS
    # Mapping rebuilds the logic, so a patch cell is named after the cell of the new netlist that drives
    # the first endpoint it leads to.
    endpoint_origin = {}
    for port, name in ports["outputs"].items():
        new_net = dict(patch.endpoints)[name]
        if name.startswith("reg:"):
            endpoint_origin[resolve(port)] = register_by_key(new, name[4:]).inst
        else:
            driver = new.drivers.get(new_net)
            endpoint_origin[resolve(port)] = driver[0] if driver and driver[0] != "port" else new_net
    for item in patch_cells:
        pending = [item]
        seen = set()
        while pending and "source" not in item:
            current = pending.pop(0)
            if id(current) in seen:
                continue
            seen.add(id(current))
            for pin in current["cell"].outputs:
                net = current["pins"].get(pin)
                if net and (net if net.startswith("__port__") else resolve(net)) in endpoint_origin:
                    item["source"] = endpoint_origin[net if net.startswith("__port__") else resolve(net)]
                    break
                pending += loads_of.get(resolve(net), []) if net else []
        item["origin"] = item.get("source", item["origin"])

    shortages = {}
    assigned = []
    flop_family = smallest(set(kind for kind in families if kind.startswith("SDFH")), "SDFH")
    flop_port = {key: port for port, key in flop_keys.items()}
    for key, flop in sorted(new_flops.items()):
        places = forward_anchors(flop_port[key]) + backward_cuts(resolve(flop["D"]))
        place = centroid(places or list(anchors.values()))
        choice = pool.nearest(flop_family, place) if flop_family else None
        if choice is None:
            shortages.setdefault(flop_family or "SDFHx1", []).append(place)
            continue
        pool.take(choice[1])
        flop["spare"] = choice[1]
        fixed.setdefault(resolve(flop["D"]), []).append(choice[1].place)
        assigned.append(("flop", key, choice[1], choice[0]))

    order = reverse_topological(patch_cells, resolve, driven)
    for item in order:
        places = []
        for pin in item["cell"].outputs:
            net = item["pins"].get(pin)
            if not net:
                continue
            places += fixed.get(net if net.startswith("__port__") else resolve(net), [])
            places += [load["spare"].place for load in loads_of.get(resolve(net), []) if "spare" in load]
        for pin in item["cell"].inputs:
            net = resolve(item["pins"].get(pin, ""))
            if net in cut_places:
                places.append(cut_places[net])
            elif net in flop_keys and "spare" in new_flops[flop_keys[net]]:
                places.append(new_flops[flop_keys[net]]["spare"].place)
        place = centroid(places) if places else centroid(list(anchors.values()))
        choice = pool.nearest(item["family"], place)
        if choice is None:
            shortages.setdefault(item["family"], []).append(place)
            continue
        pool.take(choice[1])
        item["spare"] = choice[1]
        assigned.append(("cell", item["origin"], choice[1], choice[0]))

    # CONSTANTS
    # A 0 comes from the tie net of the spare's own cluster, a 1 from a spare inverter on the nearest
    # cluster's tie net.
    inverters = {}
    constant_one = []

    def tie_net(place):
        spare = min(pool.used + sum(pool.free.values(), []), key=lambda item: spares.distance(item.place, place))
        return "spare_%s_low" % spare.cluster, spare

    def one_net(place):
        low, spare = tie_net(place)
        if spare.cluster in inverters:
            return inverters[spare.cluster]["net"]
        inverter_family = smallest(families, "INV")
        choice = pool.nearest(inverter_family, place) if inverter_family else None
        if choice is None:
            shortages.setdefault(inverter_family or "INVx1", []).append(place)
            return None
        pool.take(choice[1])
        net = names.make()
        inverters[spare.cluster] = {"net": net, "spare": choice[1], "low": "spare_%s_low" % choice[1].cluster}
        constant_one.append(inverters[spare.cluster])
        return net

    def constant_net(value, place):
        return tie_net(place)[0] if value == "1'b0" else one_net(place)

    if shortages:
        fail_shortage(shortages, pool, anchors)
        return None

    # PATCH CELLS
    cells_json = []
    origin_keys = {}
    for key, flop in sorted(new_flops.items()):
        spare = flop["spare"]
        data = flop["D"]
        data_net = real_net(data) if not resolve(data) in CONSTANT_NETS else constant_net(resolve(data), spare.place)
        if isinstance(data_net, tuple):
            data_net = new_flops[data_net[1]]["QN"]
        clock = clock_leaf(new, shipped, placement, flop["register"], spare.place)
        flop["clock"] = clock
        low = "spare_%s_low" % spare.cluster
        connect = {"CLK": clock, "D": data_net, "QN": flop["QN"]}
        for pin in spare.inputs:
            connect.setdefault(pin, low)
        cells_json.append({"inst": spare.inst, "master": spare.master, "origin": flop["origin"], "connect": connect})
        origin_keys[spare.inst] = key
    for item in order:
        spare = item["spare"]
        connect = {}
        for pin in item["cell"].inputs + item["cell"].outputs:
            net = resolve(item["pins"].get(pin, "1'b0"))
            if item["pins"].get(pin, "").startswith("__port__"):
                target = real["__port__" + item["pins"][pin][8:]]
            elif net in CONSTANT_NETS:
                target = constant_net(net, spare.place)
            else:
                target = real_net(net)
                if isinstance(target, tuple):
                    target = new_flops[target[1]]["QN"]
            connect[pin] = target
        cells_json.append({"inst": spare.inst, "master": spare.master, "origin": item["origin"], "connect": connect})
    for inverter in constant_one:
        spare = inverter["spare"]
        cells_json.append({"inst": spare.inst, "master": spare.master, "origin": "constant 1",
                           "connect": {"A": inverter["low"], "Y": inverter["net"]}})
    if shortages:
        fail_shortage(shortages, pool, anchors)
        return None

    rewire_json = []
    for item in rewires:
        if "endpoint" in item:
            source = resolve(item["source"])
            if source in CONSTANT_NETS:
                net = constant_net(source, anchors[item["endpoint"]])
            else:
                net = real_net(source)
                if isinstance(net, tuple):
                    net = new_flops[net[1]]["QN"]
            rewire_json.append({"inst": item["inst"], "pin": item["pin"], "net": net})
        else:
            rewire_json.append({"inst": item["inst"], "pin": item["pin"], "net": item["net"]})
    if shortages:
        fail_shortage(shortages, pool, anchors)
        return None

    used_nets = set()
    for cell in cells_json:
        used_nets.update(cell["connect"].values())
    used_nets.update(item["net"] for item in rewire_json)
    patch_json = {"case": args.case, "cells": cells_json, "rewire": rewire_json, "disconnect": disconnects,
                  "new_nets": [net for net in names.new if net in used_nets], "shortage": None}

    # SUMMARY
    by_type = {}
    for spare in pool.used:
        by_type[spare.master] = by_type.get(spare.master, 0) + 1
    report("spare cells used: %d" % len(pool.used))
    for master, count in sorted(by_type.items()):
        report("  %-28s %d" % (master, count))
    far = max((gap for _, _, _, gap in assigned), default=0.0)
    report("largest distance from a patch cell's pins to its spare: %.1f um (reach %.0f um)" % (far, args.reach))
    cut_nets = sorted(net for net in set(ports["cuts"].values()) if not net.startswith("old:"))
    report("cut nets: %s" % ", ".join(cut_nets))
    if patch.kept_old:
        report("nets whose old logic moves to a net of its own: %s" % ", ".join(sorted(patch.kept_old)))
    for key, flop in sorted(new_flops.items()):
        report("new flop %s on %s, clock leaf %s" % (key, flop["spare"].inst, flop["clock"]))
    report("rewired pins: %d, disconnected pins: %d, new nets: %d"
           % (len(rewire_json), len(disconnects), len(patch_json["new_nets"])))
    return patch_json, origin_keys


CONSTANT_NETS = ("1'b0", "1'b1")


def smallest(families, prefix):
    choices = sorted(kind for kind in families if kind.startswith(prefix) and kind[len(prefix):][:1] == "x")
    return min(choices, key=drive_strength) if choices else None


def drive_strength(kind):
    size = kind.rsplit("x", 1)[-1].replace("p", ".").rstrip("f")
    try:
        return float(size if not size.startswith(".") else "0" + size)
    except ValueError:
        return 99.0


def reverse_topological(patch_cells, resolve, driven):
    """Cells nearest the endpoints first, so that each is placed after all its loads."""
    depth = {}

    def level(item, trail=()):
        key = id(item)
        if key in depth:
            return depth[key]
        if key in trail:
            raise SystemExit("error: the mapped patch has a loop")
        best = 0
        for pin in item["cell"].inputs:
            upstream = driven.get(resolve(item["pins"].get(pin, "")))
            if upstream is not None:
                best = max(best, level(upstream, trail + (key,)) + 1)
        depth[key] = best
        return best

    for item in patch_cells:
        level(item)
    return sorted(patch_cells, key=lambda item: -depth[id(item)])


def clock_leaf(new, shipped, placement, register, place):
    clock_pin = register.clock_pins[0]
    net = new.netlist.instances[register.inst].pins.get(clock_pin)
    source = new.clock_source(net)
    leaves = set()
    for other in shipped.registers.values():
        if spares.SPARE.match(other.inst):
            continue
        leaf = shipped.netlist.instances[other.inst].pins.get(other.clock_pins[0])
        if leaf and shipped.clock_source(leaf) == source:
            leaves.add(leaf)
    if not leaves:
        raise SystemExit("error: no shipped register is clocked from %s %s" % source)
    return min(sorted(leaves), key=lambda leaf: spares.distance(net_place(shipped, placement, leaf), place))


def fail_shortage(shortages, pool, anchors):
    parts = []
    for kind, places in sorted(shortages.items()):
        where = centroid(places)
        named = [name for name in anchors if not name.startswith("net:")] or list(anchors)
        near = min(named, key=lambda name: spares.distance(anchors[name], where)) if named else "?:?"
        needed = len(places) + sum(1 for spare in pool.used if spare.family == kind)
        free = pool.count_within(kind, places) + sum(1 for spare in pool.used if spare.family == kind)
        parts.append("%s needed %d, free %d within %.0f um of (%.1f, %.1f) near %s"
                     % (kind, needed, free, pool.reach, where[0], where[1], near.split(":", 1)[1]))
    raise SystemExit("spare shortage: " + "; ".join(parts))


# SELF-CHECK

def apply_patch(shipped_netlist, patch_json):
    """The shipped netlist with the patch applied as the rewiring step will apply it."""
    patched = netlist.Netlist()
    patched.name = shipped_netlist.name
    patched.ports = list(shipped_netlist.ports)
    patched.directions = dict(shipped_netlist.directions)
    patched.ranges = dict(shipped_netlist.ranges)
    patched.instances = dict(shipped_netlist.instances)

    def editable(name):
        if name not in patched.instances:
            raise SystemExit("error: the patch names %s, which the shipped netlist lacks" % name)
        instance = patched.instances[name]
        if instance is shipped_netlist.instances.get(name):
            instance = copy.copy(instance)
            instance.pins = dict(instance.pins)
            patched.instances[name] = instance
        return instance

    for cell in patch_json["cells"]:
        instance = editable(cell["inst"])
        for pin, net in cell["connect"].items():
            instance.pins[pin] = net
    for item in patch_json["rewire"]:
        editable(item["inst"]).pins[item["pin"]] = item["net"]
    for item in patch_json["disconnect"]:
        editable(item["inst"]).pins.pop(item["pin"], None)
    return patched


if __name__ == "__main__":
    sys.exit(main())
