# Test of the global-route stage's overflow check (route_overflow in flow/global_route.tcl): the
# procedure is read from the stage script and fed a congestion table within the limit, one over it,
# one with a line it cannot parse and an output with no table. It must return the first total and
# stop on the other three. Exits 1 on any other outcome. Run by `make route-overflow-test`; an
# argument names another copy of the stage script to test.
set script [expr {$argc ? [lindex $argv 0] : "flow/global_route.tcl"}]
set f [open $script]
set source [read $f]
close $f
if {![regexp {\n(proc route_overflow .*?\n\})\n} $source -> procedure]} {
  puts "FAIL: no route_overflow procedure in $script"
  exit 1
}
if {![regexp {\nset ::overflow_limit (\d+)\n} $source -> limit]} {
  puts "FAIL: no overflow limit in $script"
  exit 1
}
set ::build /tmp/route_overflow_test
set ::route_iterations 10
set ::overflow_limit $limit
set ::written {}
proc write_db {path} { lappend ::written $path }
eval $procedure

set within [expr {$limit - 1}]
set over [expr {$limit + 1}]
set header "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow\n"
set cases [list \
  within "${header}Total          5618074       2535792           45.14%             3 /  5 / $within\n" pass $within \
  over "${header}Total          5618074       2535792           45.14%             3 /  5 / $over\n" stop {} \
  garbled "${header}Total          5618074       2535792           45.14%             3 /  5 / x$over\n" stop {} \
  none "\[INFO GRT-0018\] Total wirelength: 1768212 um\n" stop {}]
set failures 0
foreach {name output expected value} $cases {
  set ::written {}
  set stopped [catch {route_overflow "case $name" $output report.rpt} result]
  if {$expected eq "pass" && !$stopped && $result == $value} {
    puts "ok: $name returned $result"
  } elseif {$expected eq "stop" && $stopped && [llength $::written] == 1} {
    puts "ok: $name stopped the stage: $result"
  } else {
    puts "FAIL: $name (expected $expected, stopped $stopped, result $result)"
    incr failures
  }
}
if {$failures} {
  puts "route overflow check test: $failures of 4 cases failed"
  exit 1
}
puts "route overflow check test: 4 of 4 cases as expected"
