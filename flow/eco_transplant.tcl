source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $eco_start
read_constraints
set_rc
set_propagated_clock [all_clocks]
source $eco_cones

# timing of release 1.0, for the change report
read_parasitics $build/2_eco_transplant_release.spef
set release_timing [timing_figures]

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm fab_clk] getNet]

# new nets get plain names, since escapes and brackets in them upset readers of SPEF and Verilog
proc plain_name {name} {
  return $::eco_prefix[string map {\\ {} . _ [ _ ] _ $ _} $name]
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_transplant: no master $name"
  }
  return $master
}

# new registers are scan flops from the start, named as in the patched netlist
# they take the fabric clock's root here, and the clock stage moves them to a leaf of its tree
set added {}
foreach register $eco_registers {
  lassign $register name master_name pins
  if {[$block findInst $name] ne "NULL"} continue
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix] || ![dict exists $scan_master_map $kind]} {
    error "eco_transplant: new register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [master_of [dict get $scan_master_map $kind]_$suffix] $name]
  [$inst findITerm CLK] connect $clock_net
  lappend added $inst
}

# cone cells
foreach cell $eco_cells {
  lassign $cell name master_name
  lappend added [odb::dbInst_create $block [master_of $master_name] $eco_prefix$name]
}

# cone nets, new ones for gate outputs and those of the routed database at the leaves
proc routed_net {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "eco_transplant: no port [lindex $source 1]"
      }
      set net [$bterm getNet]
      # logic meets an input behind its port buffer, as in the release
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    register - macro {
      lassign $source kind inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco_transplant: no $kind pin $inst_name/$pin"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [plain_name ${inst_name}_$pin]]
        $iterm connect $net
      }
    }
  }
  return $net
}

set register_names [dict create]
foreach register $eco_registers {
  dict set register_names [lindex $register 0] 1
}
set net_of [dict create]
foreach entry $eco_nets {
  lassign $entry name source pins
  if {[lindex $source 0] eq "cell"} {
    set net [odb::dbNet_create $block [plain_name $name]]
  } else {
    set net [routed_net $source]
  }
  dict set net_of $name $net
  foreach pin $pins {
    lassign $pin inst_name pin_name
    if {[dict exists $register_names $inst_name]} continue
    [[$block findInst $eco_prefix$inst_name] findITerm $pin_name] connect $net
  }
  eco_touch $net
}

# changed registers leave their old data nets for the new cones
set dead_nets {}
set rewired 0
foreach register $eco_registers {
  lassign $register name master_name pins
  set inst [$block findInst $name]
  foreach pin $pins {
    lassign $pin pin_name net_name
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      eco_touch $old
      lappend dead_nets [$old getName]
    }
    $iterm connect [dict get $net_of $net_name]
    incr rewired
  }
}

# gates that drive nothing any more, back from the old data nets
proc loads_of {net} {
  expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}
}

set removed {}
set destroyed_nets 0
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets end]]
  set dead_nets [lrange $dead_nets 0 end-1]
  if {$net eq "NULL" || [loads_of $net]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $new_cells [$inst getName]]} continue
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net ? $term : [continue]} }]
    if {[llength $outputs]} continue
    foreach term [$inst getITerms] {
      set input [$term getNet]
      if {[$term isInputSignal] && $input ne "NULL"} {
        eco_touch $input
        lappend dead_nets [$input getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# until the scan stage stitches them, new flops shift their own output under a changed register's scan enable,
# which keeps the transplanted netlist complete for the equivalence check
set scan_enable NULL
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  if {[$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL" && [lsearch -exact $added $inst] < 0} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  error "eco_transplant: no changed register with a scan enable"
}
foreach inst $added {
  if {[$inst findITerm SE] eq "NULL"} continue
  [$inst findITerm SE] connect $scan_enable
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [plain_name [$inst getName]_QN]]
  }
  [$inst findITerm SI] connect [$output getNet]
}

foreach inst $added {
  odb::dbBoolProperty_create $inst eco_added 1
}
global_connect
check_design

set registers_added [llength [lmap inst $added { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]]
set lines [list [format "%d registers rewired, %d cells added (%d registers, %d gates), %d removed, %d nets destroyed" \
  $rewired [llength $added] $registers_added [expr {[llength $added] - $registers_added}] [llength $removed] $destroyed_nets]]
foreach line [timing_lines $release_timing] {
  lappend lines "release $line"
}
foreach inst $added {
  lappend lines "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
  lappend lines "removed [join $cell { }]"
}
eco_report 2_eco_transplant.rpt $lines

save_stage 2_eco_transplant
