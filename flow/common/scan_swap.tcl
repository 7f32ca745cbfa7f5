# Plain flops become mux-scan flops of the same drive: DFFHQNxN to SDFHxN, both with
# QN alone. SI stays open until the chains are stitched by location after placement. Synchronizer stages stay plain, because no chain may run through them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
  }
  $scan_port connect $scan_enable
}
set synchronizer_pattern {(^|[./])(u_sync[^./]*|u_[^./]*_sync[^./]*)[./]}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  # the scan flop has two pins more, so it replaces the flop under the same name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# clock gates take scan_en as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] ne [$scan_enable getName]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer flops kept, $gates clock gates on scan_en"

# tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $term disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "scan swap: $ties tie cells removed"
