set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(VIEW_SDC)
set shipped $::env(VIEW_OUT)
set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "FAIL views sdc $::level $::mode $::corner: $message"
  exit 1
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the constraints as the sign-off reads them, on the built tree and this corner's parasitics
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set handle [open $source_sdc r]
set lines [split [read $handle] "\n"]
close $handle

# a loop over a list of values is written out once for each value, every variable that its body sets taking the
# value as a suffix, and arithmetic on the value done here, so that each budget line stands alone
proc expand_loops {lines} {
  set result {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {![regexp {^(\s*)foreach\s+(\w+)\s+\{([^\}]*)\}\s+\{\s*$} $line -> indent variable values]} {
      lappend result $line
      continue
    }
    set body {}
    while {$index < [llength $lines] && ![regexp "^${indent}\}\\s*\$" [lindex $lines $index]]} {
      lappend body [lindex $lines $index]
      incr index
    }
    if {$index >= [llength $lines]} {
      fail "no end to the loop '[string trim $line]'"
    }
    incr index
    set assigned {}
    foreach body_line $body {
      if {[regexp {^\s*set\s+(\w+)\s} $body_line -> name]} {
        lappend assigned $name
      }
    }
    foreach value $values {
      foreach body_line $body {
        set expanded $body_line
        foreach name $assigned {
          regsub -all "(\\\$|set\\s+)${name}\\M" $expanded "\\1${name}_$value" expanded
        }
        regsub -all "\\\$${variable}\\M" $expanded $value expanded
        while {[regexp {\[expr \{([^\}]*)\}\]} $expanded whole expression]} {
          set expanded [string map [list $whole [expr $expression]] $expanded]
        }
        lappend result $expanded
      }
    }
  }
  return $result
}
set lines [expand_loops $lines]

# the arrival that the sign-off counted each budget from, where its timing of this very database is at hand: the
# register that it took as nearest to the mean
set signoff_arrivals {}
set signoff_table [expr {[info exists ::env(VIEW_SIGNOFF_TABLE)] ? $::env(VIEW_SIGNOFF_TABLE) : ""}]
if {$signoff_table ne "" && [file exists $signoff_table] && [file mtime $signoff_table] > [file mtime $::env(VIEW_DB)]} {
  set handle [open $signoff_table r]
  while {[gets $handle row] >= 0} {
    set fields [split $row "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set signoff_arrivals [lindex $fields 1] [lindex $fields 3]
    }
  }
  close $handle
}

# mean register arrival of every clock that a port budget counts from, measured here and, where it exists, the
# sign-off's, which is then the one written out
set means {}
set sources {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set measured [mean_clock_arrival $clock]
    if {$measured <= 0.0 && [llength [all_registers -clock [get_clocks $clock]]] > 0} {
      fail "no clock arrival measured for $clock"
    }
    if {$measured <= 0.0} {
      # a clock with no register at this level, such as a lane clock at the top, whose budget counts from its edge
      # at the port, as the sign-off's helper counts it
      set mean 0.0
      dict set sources $clock "no register of the clock at this level, so its edge at the port"
    } elseif {[dict exists $signoff_arrivals $clock]} {
      set mean [dict get $signoff_arrivals $clock]
      dict set sources $clock "the sign-off's"
    } else {
      set mean $measured
      dict set sources $clock "measured on this database"
    }
    dict set means $variable [list $clock $mean $measured]
  } elseif {[string match "*mean_arrival*" $line] || [string match "*mean_clock_arrival*" $line]} {
    fail "cannot write out '[string trim $line]'"
  }
}

# the same text with the arrival added to every budget, and nothing sourced
proc shifted {line clock mean sign} {
  set words [split $line " "]
  set result {}
  set next ""
  foreach word $words {
    if {$next ne ""} {
      if {![string is double -strict $word]} {
        fail "budget '$word' is not a number in '[string trim $line]'"
      }
      set word [format %.3f [expr {$word + $sign * $mean}]]
      set next ""
    } elseif {$word in {-min -max}} {
      set next $word
    }
    lappend result $word
  }
  return [join $result " "]
}

set text {}
lappend text "# $level, mode $mode, $corner corner, written by make views from $source_sdc"
dict for {variable entry} $means {
  lassign $entry clock mean
  lappend text "# port budgets on $clock count from its mean register arrival at this corner, [format %.3f $mean] ns\
    ([dict get $sources $clock])"
}
lappend text ""
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} {
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
    if {![dict exists $means $variable]} {
      fail "unknown clock expansion \$$variable in '[string trim $line]'"
    }
    lassign [dict get $means $variable] clock mean measured
    if {[regexp {^\s*set_input_delay\s} $line]} {
      set sign 1
    } elseif {[regexp {^\s*set_output_delay\s} $line]} {
      set sign -1
    } else {
      fail "cannot write out '[string trim $line]'"
    }
    set line [string map [list "{*}\$$variable" "-clock $clock"] $line]
    set line [shifted $line $clock $mean $sign]
  }
  if {$line eq "" && [lindex $text end] eq ""} {
    continue
  }
  lappend text $line
}
while {[lindex $text end] eq ""} {
  set text [lrange $text 0 end-1]
}

file mkdir [file dirname $shipped]
set handle [open $shipped.new w]
puts $handle [join $text "\n"]
close $handle
file rename -force $shipped.new $shipped

# figures for the integration notes
if {[info exists ::env(VIEW_FIGURES)]} {
  set handle [open $::env(VIEW_FIGURES) w]
  dict for {variable entry} $means {
    lassign $entry clock mean measured
    puts $handle [format "%s %s %s %s %.3f %.3f %s" $level $mode $corner $clock $mean $measured \
      [expr {[dict exists $signoff_arrivals $clock] ? "signoff" : "measured"}]]
  }
  close $handle
}
puts "PASS views sdc $level $mode $corner: [dict size $means] clocks written out"
