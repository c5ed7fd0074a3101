# Layout picture

# Read the views and the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Hide fill and the supply nets so that the cells and signal wires show
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Write the picture at the given microns per pixel
save_image -resolution $::env(PICTURE_SCALE) $::env(PICTURE_PNG)
