# SCAN FLOPS
# Each flop becomes its scan twin of the same drive and Vt. The twins have two more pins, so
# the swap builds a new instance under the same name and moves the nets across.
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] flop twin
  dict set twins $flop $twin
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> type flavour]} {
    continue
  }
  if {![dict exists $twins $type]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $type]} {
      error "scan: $master of [$inst getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $type]_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no [dict get $twins $type]_$flavour in the libraries"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for their scan twins"
