# ================================================================
# abstract.tcl  Slice LEF and timing views for the top
# ================================================================
source flow/setup.tcl

set view $::env(VIEW)
set out  $build/abstract

open_stage scan_stitch

# ================================================================
# Outline, pins and obstructions
# ================================================================
# The abstract carries no antenna values, so the top's router would
# not protect the slice inputs. A gate area of 0.06 um2 a pin stands
# in for them.
if {$view eq ""} {
    write_abstract_lef -bloat_occupied_layers $out/$top.plain.lef
    set plain [open $out/$top.plain.lef]
    set text  [read $plain]
    close $plain
    set lef [open $out/$top.lef w]
    puts -nonewline $lef [regsub -all {(DIRECTION INPUT ;\n)} $text "\\1    ANTENNAGATEAREA 0.06 ;\n"]
    close $lef
    file delete $out/$top.plain.lef
    exit
}

# ================================================================
# Timing view of one corner
# ================================================================
read_corner $view
read_sdc $out/$top.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
