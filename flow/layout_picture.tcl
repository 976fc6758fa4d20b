read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls take effect only as options of the image in a session without a window.
# Signal and supply wires and fill are left out, which keeps macros, the clock nets and the keep-out.
save_image -width $::env(PICTURE_PIXELS) \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Scale\ bar true} $::env(PICTURE_PNG)
