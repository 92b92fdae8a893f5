# Functional ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_released.odb 5_0_released.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

# Netlist of the released layout, and the patch from the two synthesized
# netlists
set layout_netlist $::env(RESULTS_DIR)/5_0_released.v
set patch_file $::env(RESULTS_DIR)/5_0_patch.tcl
write_verilog $layout_netlist
set command [list python3 $::env(VTX_ECO_CONES) --liberty {*}$::env(LIB_FILES) \
  --old $::env(VTX_ECO_OLD_NETLIST) --new $::env(VTX_ECO_NEW_NETLIST) --layout $layout_netlist \
  --hold scan_en=0 --prefix $::env(VTX_ECO_PREFIX) \
  --and2 $::env(VTX_ECO_AND2) --or2 $::env(VTX_ECO_OR2) --inv $::env(VTX_ECO_INV) --tcl $patch_file]
puts "eco: [join $command]"
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  utl::error FLW 801 "The cone copy failed: $message"
}
source $patch_file

# Remove the fillers, so that the new cells find room
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 802 "Net $name of the patch is not in the layout."
  }
  return $net
}

# Open the incremental global route before the edit. It routes only the nets
# that change while it is open: nets made before it got no guides and were
# never routed (IHP, 63 new nets).
global_route -start_incremental

# Add the new nets and cells, and wire them
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 803 "Cell $master_name of the patch is not in the libraries."
  }
  odb::dbInst_create $block $master $name
}
foreach pin $eco_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
}

# Move each changed register's data pin to its new cone
set old_nets {}
foreach register $eco_registers {
  lassign $register inst_name pin_name net_name old_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 804 "Register $inst_name of the patch is not in the layout."
  }
  set iterm [$inst findITerm $pin_name]
  if {[[$iterm getNet] getName] ne $old_name} {
    utl::error FLW 805 "$inst_name/$pin_name is on [[$iterm getNet] getName], not on $old_name."
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend old_nets [find_net $old_name]
  dict set touched $old_name 1
}
utl::info FLW 806 "ECO: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $eco_registers] register inputs moved."

# Where a buffer alone drives a changed register's old data net, the buffer
# becomes the gate: it takes the master of VTX_ECO_ABSORB's AND or OR cell of
# no greater width, at its own place, and the patch's gate goes. The data then
# pass no stage more than before. Each entry is BUFFER:AND:OR. (IHP, run K1-E6:
# 20 of the 36 old data nets come from buffers, and the paths through the
# patch's gate after them missed setup by up to 0.030 ns.)
set absorbed 0
if {[env_var_exists_and_non_empty VTX_ECO_ABSORB]} {
  set absorb {}
  foreach entry $::env(VTX_ECO_ABSORB) {
    lassign [split $entry :] buffer and_master or_master
    dict set absorb $buffer [list $and_master $or_master]
  }
  set kept_cells {}
  foreach register $eco_registers {
    lassign $register inst_name pin_name net_name old_name
    set net [$block findNet $net_name]
    set old_net [$block findNet $old_name]
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set buffer NULL
    set old_loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr old_loads
      }
    }
    if {$gate eq "NULL" || $buffer eq "NULL" || $old_loads != 1 || [llength [$old_net getBTerms]] > 0
        || ![dict exists $absorb [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set gate_master [[$gate getMaster] getName]
    lassign [dict get $absorb [[$buffer getMaster] getName]] and_master or_master
    if {$gate_master eq $::env(VTX_ECO_AND2)} {
      set master_name $and_master
    } elseif {$gate_master eq $::env(VTX_ECO_OR2)} {
      set master_name $or_master
    } else {
      continue
    }
    # the gate's other input
    set other NULL
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
        set other [$iterm getNet]
      }
    }
    if {$other eq "NULL"} {
      continue
    }
    # The buffer's place, orientation, input net and name stay
    set name [$buffer getName]
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    set status [$buffer getPlacementStatus]
    set input NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set gate_name [$gate getName]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    dict unset touched $net_name
    odb::dbInst_destroy $buffer
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus $status
    set inputs {}
    foreach mterm [[$cell getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName]
      }
    }
    set inputs [lsort $inputs]
    [$cell findITerm [lindex $inputs 0]] connect $input
    [$cell findITerm [lindex $inputs 1]] connect $other
    foreach mterm [[$cell getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$cell findITerm [$mterm getName]] connect $old_net
      }
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $old_net
    dict set touched [$input getName] 1
    dict set touched [$other getName] 1
    dict set touched $old_name 1
    dict set absorbed_gates $gate_name 1
    incr absorbed
    puts "eco: $name becomes $master_name in place of $gate_name"
  }
  foreach cell $eco_cells {
    if {![info exists absorbed_gates] || ![dict exists $absorbed_gates [lindex $cell 0]]} {
      lappend kept_cells $cell
    }
  }
  set eco_cells $kept_cells
}
utl::info FLW 829 "ECO: $absorbed buffers became the patch's gates."

# Split a new net with more loads than VTX_ECO_MAX_FANOUT: copies of its
# driver, on the same inputs, take the loads beyond each group of that many.
# (IHP, run K1-E10: each lane's gating term drove 12 gates against the
# library's fanout limit of 8, which sign-off's electrical check failed.)
set clones 0
if {[env_var_exists_and_non_empty VTX_ECO_MAX_FANOUT]} {
  set limit $::env(VTX_ECO_MAX_FANOUT)
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq "NULL" || [llength $loads] <= $limit} {
      continue
    }
    set source [$driver getInst]
    set loads [lsort -index 0 -dictionary $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set clone_name "[$source getName]_copy$group"
      set clone [odb::dbInst_create $block [$source getMaster] $clone_name]
      set clone_net [odb::dbNet_create $block "${name}_copy$group"]
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lassign $load inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $clone_net
      }
      dict set touched "${name}_copy$group" 1
      lappend eco_cells [list $clone_name [[$source getMaster] getName]]
      incr clones
      puts "eco: $clone_name drives [llength [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]] of the [llength $loads] loads of $name"
    }
  }
}
utl::info FLW 830 "ECO: $clones copies of drivers added for the fanout limit."

# Remove the gates that drive nothing any more, back from the old data nets
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
        lappend inputs $input_net
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 807 "ECO: [llength $removed] cells that drove nothing removed."
foreach name $removed {
  puts "eco: removed $name"
}

# Place each new cell at the centre of the cells that it connects to, twice,
# so that cells between new cells follow their neighbours
set new_insts {}
foreach cell $eco_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
# A gate that drives a changed register's data pin goes beside the register:
# its input from the old data net ends the register's longest path, and any
# place between that net's driver and the register keeps the path's wire as it
# was. Its other input arrives early and takes the longer wire.
set final_gates {}
foreach register $eco_registers {
  lassign $register inst_name pin_name net_name old_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      dict set final_gates [[$iterm getInst] getName] [$block findInst $inst_name]
    }
  }
}
utl::info FLW 828 "ECO: [dict size $final_gates] gates placed beside the registers that they feed."
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $final_gates [$inst getName]]} {
      set register [dict get $final_gates [$inst getName]]
      set box [$register getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ($pass > 0 || [dict exists $start_cells [$neighbour getName]])} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells with every start cell locked, each with a site of
# room on both sides. Abutting an existing cell, a new cell's pins left
# shorts on Metal2 that 64 iterations did not clear (IHP, 30 of 32 markers).
set new_names {}
foreach inst $new_insts {
  lappend new_names [$inst getName]
}
set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
check_placement -verbose
global_connect

# Strip the touched nets' wires and close the incremental global route, which
# gives them new guides. Every other net keeps its wires and the guides of the
# released route. The route stage (eco_route_stage.tcl) starts from here.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set stream [open $::env(RESULTS_DIR)/5_1_eco_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
write_db $::env(RESULTS_DIR)/5_1_eco_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_eco_place.sdc
utl::info FLW 823 "ECO: patch placed, [dict size $touched] nets to route."
