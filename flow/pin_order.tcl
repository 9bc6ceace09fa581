# Ports in the order of the patterns, buses bit by bit from bit 0
proc ports_in_order {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered && $name ni $matched} {
        lappend matched $name
      }
    }
    set keyed {}
    foreach name $matched {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}
