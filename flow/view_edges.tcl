# Input edge bound of a timing view
# The view's input constraints are single numbers, made on the lane input edge
# of the SDC, so every data input carries that edge as its max_transition. The
# top's timing then holds each lane input to the edge that its model was made for.
proc bound_view_inputs {path edge} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(\n(\s*)pin\("(?!clk_core")[^"]+"\) \{\n\s*direction : input;\n)} $text "\\1\\2  max_transition : $edge;\n" text]
  if {$count == 0} {
    error "no data input found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $count
}
