source $::env(FLOW_SCRIPTS)/util.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
define_corners $corner
# the cells', the banks' and, at the top, the partition's own views, so that its pins keep their arcs
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) [env_list BLOCK_[string toupper $corner]_LIBS]] {
  read_liberty -corner $corner $lib
}
# The early views, which let CI place the top, come from the placed partition with ideal clocks.
set early [expr {$::env(ABSTRACT_STAGE) ne "final"}]
read_db $::env(OUT)/$::env(ABSTRACT_STAGE).odb
set ::clock_tree_built [expr {!$early}]
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$early} {
  estimate_parasitics -placement
} else {
  # the corner's extraction, as sign-off scales it; typical reads the nominal one
  read_spef $::env(OUT)/final[expr {$corner eq "typ" ? "" : "_$corner"}].spef
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

set lef $::env(ABSTRACT_LEF)
# The top's view blocks every routing layer whole. The partition's blocks Metal1 to Metal4 whole and
# Metal5 only at the supply straps, so that the top can route east-west over it between them.
if {$corner eq "slow" && $::env(DESIGN_NAME) ne "mbf_tile"} {
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated layers end at the core, while the fill comes to 1 um of the die's edge, so each
  # obstruction is widened to the whole die.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  # On a layer whose supply straps the chip reaches at their ends, the bands that the fill leaves free
  # out to the edge stay open, so the obstruction is the die less those bands.
  source $::env(FLOW_SCRIPTS)/fill_keepouts.tcl
  set open_rects [dict create]
  foreach layer [env_list FILL_SUPPLY_ENTRIES] {
    dict set open_rects $layer [outline_less [supply_entries $layer [um 3.0]]]
  }
  set file [open $lef]
  set kept {}
  set in_obs 0
  set widened 0
  set layer ""
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT} $line -> indent]} {
      incr widened
      if {[dict exists $open_rects $layer]} {
        if {[dict get $open_rects $layer] eq "done"} {
          continue
        }
        foreach rect [dict get $open_rects $layer] {
          lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {ord::dbu_to_microns $value}]]
        }
        dict set open_rects $layer done
        continue
      }
      set line "$indent$outline"
    }
    lappend kept $line
  }
  close $file
  dict for {layer rects} $open_rects {
    if {$rects ne "done"} {
      error "the top's abstract has no $layer obstruction to leave the supply entries open in"
    }
  }
  if {$widened == 0} {
    error "the top's abstract has no obstruction to widen"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
} elseif {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $lef.bloated
  write_abstract_lef $lef.shapes

  # Metal5 obstructions of the plain abstract
  set file [open $lef.shapes]
  set straps {}
  set layer ""
  set in_obs 0
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer eq "Metal5" && [regexp {^\s*RECT} $line]} {
      lappend straps $line
    } elseif {[string trim $line] eq "END"} {
      set in_obs 0
    }
  }
  close $file
  if {[llength $straps] == 0} {
    error "no Metal5 obstructions in the partition's plain abstract"
  }

  # the partition's fill where the top could otherwise route or run its stripes (Design plan, Fill);
  # the early views come from the placed partition, which has no fill yet
  set fill [dict create]
  if {!$early} {
    set file [open $::env(OUT)/fill/obstructions.txt]
    while {[gets $file line] >= 0} {
      lassign $line layer x0 y0 x1 y1
      dict lappend fill $layer "     RECT  $x0 $y0 $x1 $y1 ;"
    }
    close $file
    if {![dict exists $fill Metal5]} {
      error "no Metal5 fill region for the partition's abstract"
    }
    lappend straps {*}[dict get $fill Metal5]
  }

  # the bloated abstract with its Metal5 obstruction replaced and the TopMetal fill added
  set file [open $lef.bloated]
  set kept {}
  set layer ""
  set in_obs 0
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "Metal5"} {
        lappend kept $line {*}$straps
        continue
      }
    } elseif {$in_obs && [string trim $line] eq "END"} {
      foreach other [lsort [dict keys $fill]] {
        if {$other ne "Metal5"} {
          lappend kept "    LAYER $other ;" {*}[dict get $fill $other]
        }
      }
      set in_obs 0
      set layer ""
    } elseif {[string trim $line] eq "END"} {
      set in_obs 0
      set layer ""
    }
    if {$in_obs && $layer eq "Metal5"} {
      continue
    }
    lappend kept $line
  }
  close $file
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  file delete $lef.bloated $lef.shapes
}
