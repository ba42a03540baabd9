# Cells that hold repair inserts, listed for the hold-cell and power checks

proc hold_cells_snapshot {} {
  unset -nocomplain ::hold_cells_before
  foreach inst [[ord::get_db_block] getInsts] {
    set ::hold_cells_before([$inst getName]) 1
  }
}

# Only inserted cells are listed. A cell that the repair resized keeps its
# name and is left out, and one that it removed is not in the database. The
# first record of a session starts the stage's list afresh, so that a stage
# run again leaves no stale entries, unless HOLD_CELLS_APPEND is set for a
# later round of the same stage.
proc hold_cells_record {stage command} {
  if {![array exists ::hold_cells_before]} {
    error "hold_cells_record: no snapshot was taken before $command"
  }
  set inserted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::hold_cells_before([$inst getName])]} {
      lappend inserted "[$inst getName]\t[[$inst getMaster] getName]"
    }
  }
  unset ::hold_cells_before

  set path $::env(RESULTS)/${stage}_hold_cells.txt
  set access [expr {[info exists ::hold_cells_lists($path)] || [info exists ::env(HOLD_CELLS_APPEND)] ? "a" : "w"}]
  if {[catch {
    set handle [open $path $access]
    puts $handle "stage\t$stage"
    puts $handle "command\t[string map {\n " " \t " "} $command]"
    foreach line $inserted {
      puts $handle $line
    }
    puts $handle "inserted\t[llength $inserted]"
    close $handle
  } message]} {
    error "hold_cells_record: can't write $path: $message"
  }
  set ::hold_cells_lists($path) 1
  puts "hold cells: $stage, [llength $inserted] inserted by $command, listed in $path"
}
