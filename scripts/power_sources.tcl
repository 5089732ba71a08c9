# Partition supply sources for sign-off

# Read the stripes' north ends as the power grid stage wrote them
lassign $argv stripes_file toml_file
if {$toml_file eq ""} {
    puts stderr "usage: tclsh scripts/power_sources.tcl STRIPES TOML"
    exit 1
}
set sources {VDD {} VSS {}}
set file [open $stripes_file]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(VDD|VSS) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line - net x north width]} {
        puts stderr "power_sources: cannot read '$line' in $stripes_file"
        exit 1
    }
    dict lappend sources $net [list $x $north]
}
close $file

# Put each source 1 um inside the north edge, on the stripe's centre line, from west to east
set text [read [set file [open $toml_file]]][close $file]
foreach net {VDD VSS} {
    set entries [lsort -real -index 0 [dict get $sources $net]]
    if {[llength $entries] == 0} {
        puts stderr "power_sources: no $net stripe in $stripes_file"
        exit 1
    }
    set lines [lmap entry $entries {
        format {    ["TopMetal1", %.3f, %.3f],} [lindex $entry 0] [expr {[lindex $entry 1] - 1.0}]
    }]
    set start [string first "sources.$net = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
        puts stderr "power_sources: no sources.$net list in $toml_file"
        exit 1
    }
    set text [string replace $text $start [expr {$end + 1}] "sources.$net = \[\n[join $lines \n]\n\]"]
    puts "power_sources: [llength $entries] $net sources"
}
set file [open $toml_file w]
puts -nonewline $file $text
close $file
