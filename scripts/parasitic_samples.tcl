# ============================================================================
# parasitic_samples.tcl : routed samples for the parasitics fit
# ============================================================================

# Writes, from the level's routed database, the nominal extraction and the
# wire lengths that the placement and global-route estimates count, which
# scripts/fit_parasitics.py prices against sign-off's extraction. A length
# is read as the capacitance of an estimate in which its layer costs 1 fF a
# micron and every other layer next to nothing.
source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
open_stage final
set samples $build/rcfit
file delete -force $samples
file mkdir $samples

# ----------------------------------------------------------------------------
# Nominal extraction
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $samples/extraction.spef

# The global route is timed on the extraction, as the route stage's is on
# its estimates.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Pricing
# ----------------------------------------------------------------------------

set stack  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts   {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set first  [lsearch $stack $min_routing_layer]
set last   [lsearch $stack $max_routing_layer]
set layers [lrange $stack $first $last]
set scene  [lindex $scenes 0]

# Every layer carries the same wire resistance (kohm/um, about sign-off's),
# from which the resistance fit reads the wire length.
set wire_ohms 4.4e-4

proc price_layers {priced ohms via} {
    foreach scene $::scenes {
        foreach layer $::stack {
            set_layer_rc -layer $layer -resistance $ohms \
                -capacitance [expr {$layer in $priced ? 1e-3 : 1e-12}] -corner $scene
        }
    }
    foreach cut $::cuts {
        set_layer_rc -via $cut -resistance $via
    }
}

# Wire values set after a global route change how later estimates spread
# the route over layers that cost next to nothing in every scene (Metal2 of
# the tile fell from 531 mm to 236 mm), which never happens in the flow.
# They are set for placement alone, after the global-route samples.
proc price_wires {ohms} {
    foreach scene $::scenes {
        set_wire_rc -signal -resistance $ohms -capacitance 1e-3 -corner $scene
        set_wire_rc -clock  -resistance $ohms -capacitance 1e-3 -corner $scene
    }
}

# One file of each estimate is kept, that of the first scene, since every
# scene is priced alike.
proc keep_estimate {kind name} {
    estimate_parasitics $kind -spef_file $::samples/estimate.spef
    file rename -force $::samples/estimate_$::scene.spef $::samples/$name.spef
    file delete {*}[glob -nocomplain $::samples/estimate_*.spef]
}

# ----------------------------------------------------------------------------
# Global-route lengths by layer, and vias
# ----------------------------------------------------------------------------

foreach layer $layers {
    price_layers [list $layer] $wire_ohms 0.0
    keep_estimate -global_routing groute_$layer
}
price_layers $layers $wire_ohms 1e-3
keep_estimate -global_routing groute_vias

# ----------------------------------------------------------------------------
# Placement lengths and vias
# ----------------------------------------------------------------------------

# Clock trunks are priced by their layers, so every layer costs the same.
price_layers $stack 1e-3 0.0
price_wires 1e-3
keep_estimate -placement place
price_layers $stack 1e-3 1e-3
keep_estimate -placement place_vias

set handle [open $samples/pricing w]
puts $handle "layers $layers"
puts $handle "wire_ohms [expr {$wire_ohms * 1e3}]"
close $handle
puts "parasitic_samples: $level, layers $layers, written to $samples"
