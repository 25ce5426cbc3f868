# every flop becomes a scan flop with its enable on scan_en, and the scan
# data pins stay open until the chains are stitched after global placement

set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_flop_inverted [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }

  set master [expr {[dict exists $connections Q_N] ? $scan_flop_inverted : $scan_flop}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: swapped $swapped flops"
