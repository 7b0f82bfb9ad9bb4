source [file join [file dirname [info script]] route_settings.tcl]
set views_build $::env(VIEWS_BUILD)

foreach lef $lefs { read_lef $lef }
read_db $route_build/6_final.odb
write_abstract_lef -bloat_occupied_layers $views_build/$top.lef
