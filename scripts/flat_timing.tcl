#!/usr/bin/env tclsh
# Flat timing across the top and its slices, with each level's parasitics
#
# usage: tclsh scripts/flat_timing.tcl [--estimate] [--out DIR]
# With --estimate the placed databases are read and their parasitics estimated
# from placement. Otherwise the final netlists and extracted SPEF are read.

set estimate [expr {"--estimate" in $argv}]
set out build/checks/flat_timing
if { [set index [lsearch $argv --out]] >= 0 } {
  set out [lindex $argv [expr {$index + 1}]]
}
file mkdir $out
set platform $env(FLOW_HOME)/platforms/asap7
set misses 0

proc report { ok item detail } {
  global misses
  puts "[expr {$ok ? "PASS" : "MISS"}] $item: $detail"
  if { !$ok } {
    incr misses
  }
}

# Liberty of each corner: every Vt of the kit, the SRAM's typical view and the PLL
set nldm $platform/lib/NLDM
proc corner_libs { corner } {
  global nldm
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $nldm/asap7sc7p5t_[format $group $vt [string toupper $corner]]
    }
  }
  lappend libs $nldm/fakeregfile_64x64.lib views/tmc_pll_$corner.lib
  return $libs
}

# Netlists and parasitics of both levels
# The final SPEF comes one file per corner, and the estimate serves both corners.
set levels {tmc build/tmc tmc_slice build/tmc_slice}
foreach {level folder} $levels {
  if { $estimate } {
    set database $folder/3_place.odb
    if { [info exists env(FLAT_[string toupper $level]_DB)] } {
      set database $env(FLAT_[string toupper $level]_DB)
    }
    set netlist($level) $out/$level.v
    foreach corner {ss ff} {
      set spef($level,$corner) $out/$level.spef
    }
    if { ![file exists $database] } {
      report 0 inputs "$database is missing"
      continue
    }
    set env(DATABASE) $database
    set databases($level) $database
    set env(NETLIST) $netlist($level)
    set env(SPEF) $spef($level,ss)
    set env(PLATFORM_DIR) $platform
    set env(LIBS) [corner_libs ss]
    if { [catch {exec openroad -exit -no_splash -no_init -threads 1 scripts/flat_timing_estimate.tcl \
                   >& $out/${level}_estimate.log}] } {
      report 0 inputs "parasitics of $database not estimated, see $out/${level}_estimate.log"
    }
  } else {
    set netlist($level) $folder/6_final.v
    set databases($level) $folder/6_final.odb
    foreach corner {ss ff} {
      set spef($level,$corner) $folder/6_final_[string toupper $corner].spef
    }
  }

  # Other views for a trial, one SPEF for both corners
  set name [string toupper $level]
  if { [info exists env(FLAT_${name}_NETLIST)] } {
    set netlist($level) $env(FLAT_${name}_NETLIST)
    unset -nocomplain databases($level)
    foreach corner {ss ff} {
      set spef($level,$corner) $env(FLAT_${name}_SPEF)
    }
  }
}
foreach {key name} [concat [array get netlist] [array get spef] [array get databases]] {
  if { ![file exists $name] } {
    report 0 inputs "$name is missing"
  }
}
if { $misses } {
  puts "FLAT TIMING FAIL"
  exit 1
}

# One corner and one mode per session, the four sessions side by side with
# FLAT_THREADS threads each (2 unless set). Each session first resolves the
# mode's constraints on the top alone in OpenROAD
# (flat_timing_constraints.tcl), then times the flat design in sta with those. The insertion delay counts from
# the PLL output in function mode and from the test clock port in shift mode,
# where the PLL is bypassed. A session that has not ended after FLAT_HOURS
# hours (3 unless set) is stopped and counts as a miss.
set clocks {func clk_core shift clk_test}
set threads [expr {[info exists env(FLAT_THREADS)] ? $env(FLAT_THREADS) : 2}]
set hours [expr {[info exists env(FLAT_HOURS)] ? $env(FLAT_HOURS) : 3}]
set slice_lef build/tmc_slice/tmc_slice.lef
if { [info exists env(FLAT_TMC_SLICE_LEF)] } {
  set slice_lef $env(FLAT_TMC_SLICE_LEF)
}
set env(LEFS) [concat $platform/lef/asap7_tech_1x_201209.lef \
  [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
  $platform/lef/fakeregfile_64x64.lef views/tmc_pll.lef $slice_lef]
set sessions {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    set env(LIBS) [corner_libs $corner]
    set env(TOP_NETLIST) $netlist(tmc)
    if { [info exists databases(tmc)] } {
      set env(TOP_DB) $databases(tmc)
    }
    set env(SLICE_NETLIST) $netlist(tmc_slice)
    set env(TOP_SPEF) $spef(tmc,$corner)
    set env(SLICE_SPEF) $spef(tmc_slice,$corner)
    set env(SDC) constraints/tmc_$mode.sdc
    set env(RESOLVED_SDC) $out/${mode}_$corner.sdc
    set env(MODE) $mode
    set env(CORNER) $corner
    set env(CLOCK) [dict get $clocks $mode]
    set env(ESTIMATE) $estimate
    set log $out/${mode}_$corner.log
    file delete $log.rc
    file delete $env(RESOLVED_SDC)
    set pid [exec sh -c "openroad -exit -no_splash -no_init -threads $threads \
      scripts/flat_timing_constraints.tcl > $out/${mode}_${corner}_constraints.log 2>&1 \
      && sta -threads $threads -exit -no_splash scripts/flat_timing_session.tcl > $log 2>&1; \
      echo \$? > $log.rc" &]
    lappend sessions [list $mode $corner $log $pid]
  }
}
set deadline [expr {[clock seconds] + int($hours * 3600)}]
while { 1 } {
  set running 0
  foreach session $sessions {
    if { ![file exists [lindex $session 2].rc] } {
      incr running
    }
  }
  if { !$running || [clock seconds] > $deadline } {
    break
  }
  after 10000
}

foreach session $sessions {
  lassign $session mode corner log pid
  set rc ""
  if { [file exists $log.rc] } {
    set rc [string trim [read [set file [open $log.rc]]]]
    close $file
  } else {
    catch {exec pkill -P $pid}
    catch {exec kill $pid}
  }
  if { $rc != "0" } {
    report 0 session "$mode $corner [expr {$rc == "" ? "stopped after $hours hours" : "ended with status $rc"}], see $log"
    continue
  }
  set text [read [set file [open $log]]]
  close $file
  set constraints [read [set file [open $out/${mode}_${corner}_constraints.log]]]
  close $file
  if { [regexp -line "^forwarded clocks $mode $corner (\\d+) left out with (\\d+) constraint lines: (.*)\$" \
          $constraints -> count lines names] } {
    puts "LEFT OUT forwarded clocks: $mode $corner, $count ($names) with $lines constraint lines, timed by the top's sign-off"
  } else {
    report 0 constraints "$mode $corner: no record of the forwarded clocks, see $out/${mode}_${corner}_constraints.log"
  }

  if { ![regexp -line "^slices $mode $corner (\\d+)\$" $text -> slices] } {
    set slices 0
  }
  if { ![regexp -line "^annotation $mode $corner (\\d+) (\\d+) (\\d+) ?(.*)\$" $text \
          -> unannotated partial unloaded first] } {
    set unannotated "an unknown number of"
    set partial "an unknown number of"
    set unloaded "an unknown number of"
    set first ""
  }
  set detail "$mode $corner, $slices slice instances, $unannotated driven nets without parasitics"
  if { $first != "" } {
    append detail " (first $first)"
  }
  report [expr {$slices == 8 && $unannotated == 0}] parasitics \
    "$detail, $partial in part, $unloaded drivers without loads"

  if { ![regexp -line "^unclocked registers $mode $corner (\\d+)\$" $text -> unclocked] } {
    set unclocked "an unknown number of"
  }
  report [expr {$unclocked == 0}] clocks "$mode $corner, $unclocked registers without a clock"

  foreach check {setup hold} {
    if { ![regexp -line "^$check $mode $corner (\\S+) (\\S+)\$" $text -> wns tns] } {
      report 0 $check "$mode $corner has no result, see $log"
      continue
    }
    report [expr {$wns >= 0}] $check "$mode $corner WNS $wns ps, TNS $tns ps"
  }

  # Clock tree
  if { $estimate } {
    report 0 latency "$mode $corner not measured, the placed databases have no clock tree"
    continue
  }
  set source [dict get $clocks $mode]
  regexp -line "^sources $mode $corner (.*)\$" $text -> source
  set missing [regexp -all -line {^no arrival at } $text]
  report [expr {$missing == 0}] latency "$mode $corner, $missing clock pins without a [dict get $clocks $mode] arrival"
  if { ![regexp -line "^latency $mode $corner (\\d+) (\\S+) (\\S+) (\\S+) (\\S+)\$" $text \
          -> sinks shortest longest first last] } {
    if { !$missing } {
      report 0 latency "$mode $corner has no result, see $log"
    }
    continue
  }
  report [expr {$longest <= 595}] latency \
    "$mode $corner, $sinks clock pins from $source, $shortest to $longest ps (at most 595), latest $last"
  set skew [format %.1f [expr {$longest - $shortest}]]
  report [expr {$skew <= 100}] skew "$mode $corner, $skew ps (at most 100), earliest $first"
}

puts "FLAT TIMING [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
