# swp_top logic of the strips

# Name the hierarchy that holds a bank's own logic, from its macro's path
proc bank_unit {inst} {
  if {![regexp {^(.*?bank[^/]*)/} [$inst getName] - unit]} {
    error "no bank level in [$inst getName]"
  }
  return $unit
}

# List the units whose logic belongs in the bank strip
proc bank_strip_prefixes {} {
  set prefixes {}
  foreach entry $::row_b_macros {
    if {[string match bank* $entry]} {
      foreach unit $::bank_side_units {
        lappend prefixes "[bank_unit [row_macro $entry]]/$unit/"
      }
    }
  }
  foreach unit $::bank_strip_units {
    lappend prefixes "$unit/"
  }
  return $prefixes
}

# Find the gates at a row B bank's own level that only its BIST engine, its wrapper or constants feed
proc bank_bist_gates {} {
  set block [ord::get_db_block]
  set side [bank_strip_prefixes]
  set gates [dict create]
  foreach entry $::row_b_macros {
    if {![string match bank* $entry]} {
      continue
    }
    set unit "[bank_unit [row_macro $entry]]/"
    set own {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $unit $name] == 0 && [string first / [string range $name [string length $unit] end]] < 0
          && [string match CORE* [[$inst getMaster] getType]]} {
        lappend own $inst
      }
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $own {
        if {[dict exists $gates [$inst getName]] || ![bist_fed $inst $side $gates]} {
          continue
        }
        dict set gates [$inst getName] 1
        set changed 1
      }
    }
  }
  return $gates
}

proc bist_fed {inst side gates} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set name [$driver getName]
    if {!([in_units $name $side] || [dict exists $gates $name] || [string match *tie* [[$driver getMaster] getName]])} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc in_units {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}
