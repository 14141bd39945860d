# ---------------------------------------------------------------------------
# check_layout.tcl  Legal placement and connected supplies
# ---------------------------------------------------------------------------
# Environment: CHECK_ODB. Fails on an illegal placement of a cell or macro,
# a supply pin without a net or a supply grid in pieces. Constraints are
# judged by the early sign-off run on the same layout.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults 0

# Legal placement
if {[catch {check_placement -verbose} message]} {
  puts "check: placement: $message"
  incr faults
}

# Every supply pin on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
if {$open_supplies} {
  puts "check: $open_supplies supply pins without a net"
  incr faults
}

# One connected grid for each supply net
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "check: grid of [$net getName]: $message"
      incr faults
    }
  }
}

if {$faults} {
  puts "check: FAIL, $faults faults"
  exit 1
}
puts "check: PASS"
