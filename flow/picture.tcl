# Run in OpenROAD with QT_QPA_PLATFORM=offscreen: picture of a level's placed or routed DEF.
# Environment: PICTURE_DEF, PICTURE_PNG, PLATFORM_DIR, PICTURE_LEFS (extra LEF files) and
# PICTURE_RESOLUTION (um a pixel; at 0.4 the top's cells are too small to draw).
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# LAYERS
# Cells and macros without the supply straps, so the placement reads at this size.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options [list $control false]
}
save_image -resolution $env(PICTURE_RESOLUTION) {*}[concat {*}[lmap option $options {list -display_option $option}]] $env(PICTURE_PNG)
