# Scan flops in place of the plain ones
#
# Each flop keeps its name and nets and gains the scan enable on SCE. Until
# the chains are stitched by location after the first global placement, SCD
# takes the flop's own Q, so shifting holds every flop. Stitching then only
# moves SCD pins from that net to the previous flop of the chain.

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin_of {master} {
  global scan_twins
  foreach {plain scan} $scan_twins {
    if {$plain eq $master} {
      return $scan
    }
  }
  return ""
}

proc swap_scan_flops {scan_enable_port} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]

  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
  }

  set swapped 0
  foreach {plain scan} $scan_twins {
    set scan_master [$db findMaster $scan]
    foreach inst [instances_of $plain] {
      set name [$inst getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set dont_touch [$inst isDoNotTouch]
      odb::dbInst_destroy $inst

      set twin [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
      }
      set q [$twin findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set hold [odb::dbNet_create $block "${name}_scan_hold"]
        $q connect $hold
      }
      [$twin findITerm SCD] connect [$q getNet]
      [$twin findITerm SCE] connect $scan_enable
      $twin setDoNotTouch $dont_touch
      incr swapped
    }
  }

  set plain_left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
      incr plain_left
    }
  }
  puts "Scan: $swapped flops swapped, $plain_left plain flops left"
  if {$plain_left > 0} {
    flow_fail "$plain_left flops have no scan twin"
  }
  return $swapped
}
