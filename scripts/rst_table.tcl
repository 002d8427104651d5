# reStructuredText simple table for the generated tables in runs/

proc simple_table {headings rows} {
  set widths [lmap heading $headings {string length $heading}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set border [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $border [string trimright [join [lmap width $widths value $headings {format %-*s $width $value}] "  "]] $border]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths value $row {format %-*s $width $value}] "  "]]
  }
  lappend lines $border
  return [join $lines "\n"]
}
