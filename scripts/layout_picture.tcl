set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# VIEW
# The display controls exist only in the window, so the view is drawn there without showing it. Supply nets
# and the upper layers would hide the cells and are left out.
set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {M7 M8 M9 V6 V7 V8 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution 0.35 $::env(IMAGE)
}
gui::show $view false
