# Runs each model with one fault put back and expects the named error

set source_dir [lindex $argv 0]
set build_dir [lindex $argv 1]
set threads [expr {[info exists env(MODEL_THREADS)] ? $env(MODEL_THREADS) : 2}]
file mkdir $build_dir

# name, model, expected error, then pairs of original and replacement text
set faults {
  messages_table_not_refreshed hqs_messages
  {invariant "latest write index is in the slot or the table" failed}
  {
    "    table\[q\].write := table_request.write;\n" ""
    "    -- unused until the save\n    undefine table\[q\].write;\n" ""
  }

  messages_save_leaves_vector_clear hqs_messages
  {invariant "unmapped work is flagged" failed}
  {
    "    if table\[q\].write != table_request.read then\n      unmapped_work\[q\] := true;\n    endif;\n" ""
  }

  messages_fetch_overtakes_save hqs_messages
  {packet dispatched twice or skipped}
  {
    "& !table\[q\].mapped & !save_write\[q\].valid" "& !table\[q\].mapped"
    "  -- unused until the save\n  undefine memory\[engine.queue\];\n" ""
  }

  messages_old_epoch_return_taken hqs_messages
  {return finds no slot}
  {
    "    if !request.old_epoch then\n" "    if true then\n"
  }

  messages_no_drain hqs_messages
  {invariant "latest write index is in the slot or the table" failed}
  {
    "engine.state = SAVE_DRAIN & !doorbells_in_flight(engine.queue)" "engine.state = SAVE_DRAIN"
  }

  messages_no_return_wait hqs_messages
  {return finds no slot}
  {
    "engine.state = SAVE_RETURNS & slots\[engine.slot\].read = slots\[engine.slot\].dispatch"
    "engine.state = SAVE_RETURNS"
  }

  messages_ack_with_grant_in_flight hqs_messages
  {grant reaches a slot without a queue}
  {
    "pick_stop\[s\] = STOP_SEEN & grants_in_flight\[s\] = 0" "pick_stop\[s\] = STOP_SEEN"
  }

  pipeline_table_not_refreshed hqs_pipeline
  {invariant "latest write index is in the slot or the table" failed}
  {
    "    table\[q\].write := pre_slots\[s\].write;\n" ""
    "    -- unused until the save\n    undefine table\[q\].write;\n" ""
  }

  pipeline_save_leaves_vector_clear hqs_pipeline
  {invariant "unmapped work is flagged" failed}
  {
    "    if table\[q\].write != pre_slots\[s\].read then\n      unmapped_work\[q\] := true;\n    endif;\n" ""
  }

  pipeline_merge_into_leaving_tail hqs_pipeline
  {invariant "latest write index is in the slot or the table" failed}
  {
    "      if banks\[c\].count > 0\n         & banks\[c\].fifo\[banks\[c\].count - 1\].queue = pre_port.queue then\n        banks\[c\].fifo\[banks\[c\].count - 1\].write := pre_port.write;\n"
    "      if pre_banks\[c\].count > 0\n         & pre_banks\[c\].fifo\[pre_banks\[c\].count - 1\].queue = pre_port.queue then\n        if banks\[c\].count > 0 then\n          banks\[c\].fifo\[banks\[c\].count - 1\].write := pre_port.write;\n        endif;\n"
  }

  pipeline_count_misses_older_grant hqs_pipeline
  {grant past the write index}
  {
    "    if pre_previous_grant.valid & pre_previous_grant.slot = t then\n      count\[t\] := count\[t\] + 1;\n    endif;\n" ""
  }
}

set missed 0
foreach {name model expected edits} $faults {
  set channel [open [file join $source_dir $model.m]]
  set text [read $channel]
  close $channel

  # every original text must occur exactly once
  set usable 1
  foreach {original replacement} $edits {
    set original [subst -nocommands -novariables $original]
    set replacement [subst -nocommands -novariables $replacement]
    set first [string first $original $text]
    if {$first < 0 || [string first $original $text [expr {$first + 1}]] >= 0} {
      puts "MISS $name: edit does not match exactly once"
      set usable 0
      break
    }
    set text [string replace $text $first [expr {$first + [string length $original] - 1}] $replacement]
  }
  if {!$usable} {
    incr missed
    continue
  }

  set base [file join $build_dir $name]
  set channel [open $base.m w]
  puts -nonewline $channel $text
  close $channel

  if {[catch {exec rumur --threads $threads --deadlock-detection stuck --output $base.c $base.m 2>@1} message]} {
    puts "MISS $name: rumur failed: $message"
    incr missed
    continue
  }
  exec cc -O2 -mcx16 -o $base $base.c -lpthread
  catch {exec timeout 300 $base > $base.log 2>@1}

  set channel [open $base.log]
  set log [read $channel]
  close $channel
  if {[string first $expected $log] >= 0} {
    set steps [regexp -all -line {^Rule .* fired\.$} $log]
    puts "ok   $name: $expected, trace of $steps steps"
  } else {
    puts "MISS $name: expected \"$expected\", see $base.log"
    incr missed
  }
}

if {$missed > 0} {
  puts "$missed fault runs missed"
  exit 1
}
