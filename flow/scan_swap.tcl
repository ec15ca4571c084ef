set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 931 "no scan_en net"
}

# the kit's only scan flop is SDFH (rising edge, QN only, no asynchronous reset) and its pins differ,
# so each DFFHQN is made anew under its own name and any other flop is an error
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> strength library]} {
    set scan_master [$db findMaster SDFHx${strength}_$library]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC|SDF)} $master_name]} {
    utl::error FLW 933 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

# clock gate test enables tied off or open go to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  set driver_name ""
  if {$old_net != "NULL" && [$old_net getFirstOutput] != "NULL"} {
    set driver_name [[[[$old_net getFirstOutput] getInst] getMaster] getName]
  }
  if {$old_net == "NULL" || [string match TIE* $driver_name]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

utl::info FLW 934 "scan: $swapped flip-flops swapped for scan flops, $gates clock gates newly on scan_en"
