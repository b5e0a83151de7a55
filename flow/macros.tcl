# MACRO GROUPS
# Each copy of the memories is found by its macro and its instance name, and takes the slots
# that the outline laid out for it, in the order of the instance names (even bank, then odd;
# lane 0, then lane 1), so the two lanes of one bank share their logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create \
  cluster_link     [list $::env(CLUSTER_MACRO) $::env(MACRO_LINK_PATTERN)] \
  track_link       [list $::env(TRACK_MACRO) $::env(MACRO_LINK_PATTERN)] \
  track_assembly   [list $::env(TRACK_MACRO) $::env(MACRO_ASSEMBLY_PATTERN)] \
  cluster_assembly [list $::env(CLUSTER_MACRO) $::env(MACRO_ASSEMBLY_PATTERN)]]

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set placed {}
dict for {group query} $groups {
  lassign $query master pattern
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set slots [dict get $macro_slots $group]
  if {[llength $names] != [llength $slots]} {
    error "macros: $group has [llength $names] instances of $master named $pattern, expected [llength $slots]"
  }
  foreach name [lsort -dictionary $names] slot $slots {
    lassign $slot x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    lappend placed $name
    puts [format "macros: %-16s %-48s %-3s %8.3f %8.3f" $group $name $orient $x $y]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "macros: [$inst getName] belongs to no group"
  }
}
