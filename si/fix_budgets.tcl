# Port budgets fixed at the quiet clock of their reference registers, for
# the crosstalk timing and the repair against it; sourced by both

proc budget_fail {text} {
  puts "fix_budgets: FAIL $text"
  exit 1
}

# Count the port budgets from the reference registers' quiet arrival
# A budget is the chip's contract with the block, and the register outside
# that launches or captures a port's data is not on the block's clock tree,
# so the block's own crosstalk must not move it. Each budget that counts
# from a register is set anew from the quiet clock's edge.
proc fix_budgets {sdc} {
  set handle [open $sdc]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {[string match "set_*put_delay *-reference_pin*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  set changes {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{([^\}]*)\}\] (.*)-(min|max) -add_delay -reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$} \
        $line -> kind value clock flags side reference port]} {
      budget_fail "unread budget: $line"
    }
    set fall [expr {[string match "*-clock_fall*" $flags] ? "-clock_fall" : ""}]
    set edge [expr {$fall eq "" ? "rise" : "fall"}]
    set pin [get_pins $reference]

    # Inputs count from the launching register's late or early clock,
    # outputs from the capturing register's early or late one
    set late [expr {($kind eq "input") == ($side eq "max")}]
    set arrival [get_property $pin arrival_[expr {$late ? "max" : "min"}]_rise]
    if {![string is double -strict $arrival]} {
      budget_fail "no clock arrival at $reference for the budget of $port"
    }
    set delay [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    lappend changes [list $kind $clock $fall $side $delay $port]
  }
  foreach change $changes {
    lassign $change kind clock fall side delay port
    unset_${kind}_delay -clock [get_clocks $clock] {*}$fall -$side [get_ports $port]
  }
  foreach change $changes {
    lassign $change kind clock fall side delay port
    set_${kind}_delay $delay -clock [get_clocks $clock] {*}$fall -$side -add_delay [get_ports $port]
  }
  puts "fix_budgets: [llength $changes] port budgets set from the quiet arrival of their reference registers"
  return [llength $changes]
}


# Read a timing run's clock arrivals: pin -> {quiet_late quiet_early window_late window_early}
proc read_clock_arrivals {path} {
  if {![file isfile $path]} {
    budget_fail "missing file $path"
  }
  set handle [open $path]
  set header [gets $handle]
  if {$header ne "pin\tquiet_late_ps\tquiet_early_ps\twindow_late_ps\twindow_early_ps"} {
    budget_fail "unread header of $path"
  }
  set arrivals {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      budget_fail "unread line of $path: $line"
    }
    dict set arrivals [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  return $arrivals
}

# Read the port budgets of a constraints file that count from a register:
# a list of {kind value clock fall side reference port}
proc read_budgets {sdc} {
  set handle [open $sdc]
  set budgets {}
  foreach line [split [read $handle] \n] {
    if {![string match "set_*put_delay *-reference_pin*" $line]} continue
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{([^\}]*)\}\] (.*)-(min|max) -add_delay -reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$} \
        $line -> kind value clock flags side reference port]} {
      budget_fail "unread budget in $sdc: $line"
    }
    set fall [expr {[string match "*-clock_fall*" $flags] ? "-clock_fall" : ""}]
    lappend budgets [list $kind $value $clock $fall $side $reference $port]
  }
  close $handle
  return $budgets
}

# Keep the port budgets of a session that reads the window view at the
# sign-off's quiet values
# The session's own budgets (session_sdc, written by write_sdc) are taken
# off. In their place come sign-off's: the late side (-max) from the slow
# corner's constraints and the early side (-min) from the fast corner's,
# each still counting from its reference register, whose clock the window
# view moves; the value is set back by that move, as the slow or the fast
# corner's analysis measured it. At the other corner a budget is off by the
# difference between the two corners' moves and reference registers.
proc shift_budgets {session_sdc slow_sdc fast_sdc slow_tsv fast_tsv {input_setup_extra 0.0}} {
  set own [read_budgets $session_sdc]
  set taken {}
  foreach budget $own {
    lassign $budget kind value clock fall side reference port
    dict set taken [list $kind $clock $fall $side $port] 1
  }
  set changes {}
  set largest 0.0
  foreach {side sdc tsv} [list max $slow_sdc $slow_tsv min $fast_sdc $fast_tsv] {
    set arrivals [read_clock_arrivals $tsv]
    foreach budget [read_budgets $sdc] {
      lassign $budget kind value clock fall budget_side reference port
      if {$budget_side ne $side} continue
      if {![dict exists $arrivals $reference]} {
        budget_fail "no clock arrival of $reference in $tsv"
      }
      if {![dict exists $taken [list $kind $clock $fall $side $port]]} {
        budget_fail "$kind $port -$side on $clock$fall of $sdc is not among the session's budgets"
      }
      dict unset taken [list $kind $clock $fall $side $port]
      lassign [dict get $arrivals $reference] quiet_late quiet_early window_late window_early
      set late [expr {($kind eq "input") == ($side eq "max")}]
      set shift [expr {$late ? $window_late - $quiet_late : $window_early - $quiet_early}]
      set delay [expr {$kind eq "input" ? $value - $shift : $value + $shift}]
      if {abs($shift) > $largest} {
        set largest [expr {abs($shift)}]
      }
      # An input's late side may count later still, as the flat block's
      # budgets do from the mean arrival over every register of the tiles
      if {$kind eq "input" && $side eq "max"} {
        set delay [expr {$delay + $input_setup_extra}]
      }
      lappend changes [list $kind $clock $fall $side $delay $reference $port]
    }
  }
  if {[dict size $taken]} {
    budget_fail "[dict size $taken] of the session's budgets have none in sign-off's constraints, such as [lindex [dict keys $taken] 0]"
  }
  foreach budget $own {
    lassign $budget kind value clock fall side reference port
    unset_${kind}_delay -clock [get_clocks $clock] {*}$fall -$side [get_ports $port]
  }
  foreach change $changes {
    lassign $change kind clock fall side delay reference port
    set_${kind}_delay $delay -clock [get_clocks $clock] {*}$fall -$side -add_delay -reference_pin [get_pins $reference] \
      [get_ports $port]
  }
  puts [format "shift_budgets: %d port budgets of sign-off set back by their reference register's clock crosstalk, at most %.3f ps; inputs' late side %.1f ps later" \
    [llength $changes] $largest $input_setup_extra]
  return [llength $changes]
}
