#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CASE = os.path.join(HERE, "..", "tests", "cases", "find_patch")
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBS = ["INVBUF_%s_SS_nldm_220122.lib.gz", "SIMPLE_%s_SS_nldm_211120.lib.gz", "SEQ_%s_SS_nldm_220123.lib"]


def search(folder, new="new.v", extra=()):
    command = [sys.executable, os.path.join(HERE, "find_patch.py"), "--case", "unit",
               "--new", os.path.join(CASE, new), "--netlist", os.path.join(CASE, "shipped.v"),
               "--def", os.path.join(CASE, "shipped.def"), "--logic", os.path.join(folder, "patch_logic.v"),
               "--spare-types", os.path.join(folder, "spare_types.txt"), "--words", "16"]
    for flavour in ("LVT", "RVT"):
        command += sum([["--liberty", os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + name % flavour)]
                        for name in LIBS], [])
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"):
        command += ["--lef", os.path.join(PLATFORM, "lef", name)]
    return subprocess.run(command + list(extra), capture_output=True, text=True)


class FindPatch(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.patch = os.path.join(self.folder, "patch.json")

    def mapped(self, extra=()):
        first = search(self.folder)
        self.assertEqual(first.returncode, 0, first.stderr)
        return search(self.folder, extra=["--mapped", os.path.join(CASE, "mapped.v"), "--out", self.patch]
                      + list(extra))

    def test_patch_on_the_spares(self):
        result = self.mapped()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("self-check", result.stdout)
        patch = json.load(open(self.patch))
        masters = sorted(cell["master"] for cell in patch["cells"])
        self.assertEqual(masters, ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"])
        flop = [cell for cell in patch["cells"] if cell["master"].startswith("SDFH")][0]
        self.assertEqual(flop["connect"]["CLK"], "clk")
        self.assertEqual(flop["connect"]["SE"], "spare_001_low")
        self.assertEqual(patch["disconnect"], [{"inst": "g1", "pin": "Y"}])

    def test_shortage_stops(self):
        result = self.mapped(["--reach", "2"])
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(result.stderr.startswith("spare shortage:"), result.stderr)
        self.assertIn("SDFHx1 needed 1, free 0 within 2 um", result.stderr)
        self.assertFalse(os.path.exists(self.patch))

    def test_unchanged_netlist_stops(self):
        result = search(self.folder, new="shipped.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("does not differ", result.stderr)


if __name__ == "__main__":
    unittest.main()
