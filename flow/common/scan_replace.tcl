# Scan flop replacement
#
# Every DFFHQN or DFFLQN flop becomes the SDFH or SDFL flop of the same drive
# and Vt, with its scan enable on the port given. ASAP7 has no scan flop with
# an asynchronous clear, so those flops keep their master, as do the flops
# whose names match one of the exclude patterns (synchronizer stages). The scan
# input stays open until the chains are stitched after global placement.
proc replace_scan_flops { enable_port exclude } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set flops [lmap inst [$block getInsts] {
    expr { [regexp {^DFF[HL]QNx} [[$inst getMaster] getName]] ? $inst : [continue] }
  }]
  set replaced 0
  set kept {}
  foreach inst $flops {
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if { [string match $pattern $name] } {
        set excluded 1
      }
    }
    if { $excluded } {
      lappend kept $name
      continue
    }
    set master [$inst getMaster]
    regexp {^DFF([HL])QN(x[0-9]+)_(.*)$} [$master getName] -> edge drive suffix
    set scan_master [$db findMaster SDF$edge$drive\_$suffix]
    if { $scan_master == "NULL" } {
      utl::error FLW 20 "no scan flop for [$master getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set module [$inst getModule]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    if { $group != "NULL" } {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable
    incr replaced
  }

  puts "Scan flops: $replaced replaced, [llength $kept] kept out of the chains"
  foreach name $kept {
    puts "  kept $name"
  }
}
