# The incremental route reroutes only the changed nets around the others.
# On the compact outline it left two or three gcell edges one track over
# capacity after the hold buffers went in, which detailed routing absorbs,
# as it did on the fifth build. Such a pass is accepted; more than
# incremental_overflow_limit overflowed edges fail the stage. The router
# writes each pass's markers to the report named in the first route, and
# writes none after a pass without overflow.
set incremental_overflow_limit 20
set ::route_overflow_edges 0
proc end_incremental_route {} {
  set report $::env(BUILD)/reports/global_route_congestion.rpt
  file delete $report
  global_route -end_incremental -allow_congestion
  set edges 0
  if {[file exists $report]} {
    set markers [open $report]
    set edges [regexp -all -line {^\s*bbox = } [read $markers]]
    close $markers
    if {!$edges} {
      error "the route wrote $report with no marker that this stage can read"
    }
  }
  set ::route_overflow_edges $edges
  if {$edges > $::incremental_overflow_limit} {
    error "incremental route left $edges gcell edges over capacity, see $report"
  } elseif {$edges > 0} {
    puts "incremental route left $edges gcell edges over capacity, for detailed routing"
  }
}
