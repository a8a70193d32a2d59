################################################################################
# scan_swap.tcl : scan stage, flops replaced by their scan twins
################################################################################

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# The library has no command for this swap, since the twin has two more pins:
# each flop is rebuilt in place under its own name, with the same nets and
# placement group, and its scan enable joined to the port. Scan inputs stay
# open until the stitch.
set db          [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped     0
set kept        0

foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    incr kept
    continue
  }

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set group       [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped, $kept synchronizer first stages left off the chains"

# No plain flop may stay behind but the excluded ones.
foreach inst [[block] getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_excluded [$inst getName]]} {
    error "flop [$inst getName] was not swapped"
  }
}

save_stage scan
