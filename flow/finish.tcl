# Fill, and the final database and DEF

source flow/setup.tcl
read_db $results/eco.odb

# Fill
# Plain fill cells only, because the kit's decap cells break rule M1.b
# beside some cells. Their supply pins join the grid by the global
# connections.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
drt::check_drc -output_file $reports/finish_drc.rpt

write_db $results/final.odb
write_def $results/final.def

# KLayout technology for the GDS merge
# The platform's copy names its layer map relative to itself and no LEF,
# and KLayout then looks for the LEFs beside the DEF. A DEF read without
# them loses its vias with only a warning, so this copy names all of them
# in full.
set file [open $platform/sg13g2.lyt]
set technology [read $file]
close $file
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$macro_master.lef]
set technology [string map [list \
  "<lef-files></lef-files>" [join [lmap lef $lefs { string cat "<lef-files>" $lef "</lef-files>" }] ""] \
  "<map-file>sg13g2.map</map-file>" "<map-file>$platform/sg13g2.map</map-file>" \
  "<layer-properties_file>sg13g2.lyp</layer-properties_file>" "<layer-properties_file>$platform/sg13g2.lyp</layer-properties_file>"] $technology]
if {[string first "<lef-files>$platform" $technology] < 0 || [string first "<map-file>$platform" $technology] < 0} {
  error "the KLayout technology of the platform no longer has the fields that the merge fills in"
}
set file [open $results/final.lyt w]
puts -nonewline $file $technology
close $file
