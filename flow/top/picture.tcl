# Pictures of the placed top from its DEF, without the supply nets: the whole die, and the
# northeast corner of the spine, where slice 1's dispatch and result stations meet the east pins
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)

set die [[ord::get_db_block] getDieArea]
set right [expr {[$die xMax] / 1000.0}]
set top [expr {[[[[ord::get_db_block] findInst u_slice1] getBBox] yMin] / 1000.0}]
save_image -area [list [expr {$right - 100}] [expr {$top - 100}] $right $top] -width 480 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(OUT)]_corner.png
