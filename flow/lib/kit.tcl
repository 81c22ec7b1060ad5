# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views, corners and derates
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Physical views
# ============================================================================

proc read_kit_lefs {args} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $args {
    read_lef $lef
  }
}

# ============================================================================
# Timing views
# ============================================================================

# Corners are named ss, ff and tt after the Liberty files of the kit. Every
# Vt flavour is read, since synthesis mixes them. The kit holds two releases
# of some groups: these are the ones that its own flow reads.
set kit_liberty_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc kit_liberty_files {corner} {
  set files {}
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $::kit_liberty_releases {
      lappend files {*}[glob $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
  }
  return $files
}

proc read_kit_liberty {corners {extra_files {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    if {[dict exists $extra_files $corner]} {
      foreach lib [dict get $extra_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# ============================================================================
# Cells kept from repair
# ============================================================================

# Weak and odd-pin cells, as in synthesis, and sequential cells that repair
# must never pick. Scan flip-flops stay free so that repair can size them.
# The RVT XOR and XNOR cells stay out because their fast views have arcs that
# the slow views lack, and a timer with both corners loaded drops them at FF.
proc set_kit_dont_use {} {
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
    XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R
  }
}
