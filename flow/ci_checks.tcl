# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed level
# ============================================================================

source flow/common.tcl

# Constraints: read_constraints stops on a query that matches nothing.
load_checkpoint 4_place
estimate_parasitics -placement

set block  [ord::get_db_block]
set errors {}

# ============================================================================
# Unconstrained endpoints, unclocked registers, missing port delays
# ============================================================================

if {![check_setup -verbose]} {
  lappend errors "check_setup found unconstrained or unclocked objects"
}
report_checks -unconstrained -path_delay max -group_path_count 3 -digits 1

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend errors "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "macro [$macro getName] leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend errors "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend errors "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating} {
  lappend errors "$floating unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend errors "power grid of $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $errors]} {
  foreach error $errors {
    puts "FAIL $error"
  }
  exit 1
}
puts "PASS constraints, macros and supplies of $top_module"
