# ============================================================================
# views.tcl : ASAP7 views, corners and parasitic estimates
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
# Physical views of the given threshold flavours (L, R, SL) and of macros.
proc read_asap7_lefs {flavours macro_lefs} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Liberty of the same flavours, by default in two corners, ss for setup
# and ff for hold. Macros give one list of Liberty files for each corner.
proc read_asap7_libs {flavours macro_libs {corners {ss ff}}} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [string toupper $corner]
        foreach flavour $flavours {
            set vt [dict get {L LVT R RVT SL SLVT} $flavour]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        }
        foreach lib [dict get $macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# The platform's correlated layer and wire values, with clock nets taken on
# M5 in place of the platform's 51 ohm/um average.
proc set_asap7_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads an SDC and stops on any name in it that matches nothing, which
# OpenSTA only warns about.
proc read_sdc_strict {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        error $message
    }
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found\.$} $output]
    if {$misses} {
        error "$file: $misses names match nothing"
    }
}

# Stops on unconstrained endpoints and unclocked registers.
proc require_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {[string trim $output] ne ""} {
        error "the design has unconstrained endpoints or unclocked registers"
    }
}
