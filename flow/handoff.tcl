set level $::env(LEVEL)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set work $out/work
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach macro $abstract_masters {
  read_lef [file dirname $build]/$macro/abstract/$macro.lef
}

# LIBERTY
# Each session loads one corner. With several loaded, a timing view's fast corner takes the slow
# clock to output, and the SDC's clock arrivals mix corners.
set corner [expr {$view eq "design" ? "SS" : $::env(CORNER)}]
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach macro $abstract_masters {
  read_liberty [file dirname $build]/$macro/abstract/${macro}_$corner.lib
}

# DESIGN
read_db $build/final.odb

# CONSTRAINTS
# write_timing_model counts a driving cell on the clock port into every arc, so the timing views
# are written from a copy of the SDC without its set_driving_cell lines
set sdc constraints/$level.sdc
if {$view eq "liberty"} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set sdc $work/${level}_no_drivers.sdc
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell} $line]} {
      if {[string index $line end] eq "\\"} {
        error "handoff: a set_driving_cell line goes on over several lines: $line"
      }
      continue
    }
    lappend kept $line
  }
  set copy [open $sdc w]
  puts -nonewline $copy [join $kept \n]
  close $copy
}
read_sdc $sdc

# PARASITICS
# The kit has one set of extraction rules, which the flow and sign-off use at every corner
set spef $out/$level.spef
if {$view eq "design"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

switch $view {
  design {
    # NETLISTS
    # The logic netlist leaves out taps, decaps and fillers. The power netlist keeps every cell,
    # since chip-level LVS needs the taps and decaps too.
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v
    write_verilog -include_pwr_gnd $out/${level}_pg.v

    # LAYOUT VIEW
    # The slice's LEF is the flow's own abstract, which the top was built on
    if {$level eq "ctc_top"} {
      write_abstract_lef -bloat_occupied_layers $out/$level.lef

      # The abstract blocks the whole bounding box on every layer, notch included. Each such
      # blockage becomes the die's outline, so that chip wiring can cross the notch.
      set block [ord::get_db_block]
      set units [$block getDbUnitsPerMicron]
      set die [$block getDieArea]
      set outline {}
      foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend outline {*}[lmap coordinate $point { expr {double($coordinate) / $units} }]
      }
      set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      set source [open $out/$level.lef]
      set lines [split [read $source] \n]
      close $source
      set inside 0
      set replaced 0
      set result {}
      foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
          set inside 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
          set inside 0
        } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
                  && [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }] eq $box} {
          set line "${indent}POLYGON $outline ;"
          incr replaced
        }
        lappend result $line
      }
      if {[llength $outline] > 8 && !$replaced} {
        error "handoff: no blockage over the whole die in $out/$level.lef"
      }
      set target [open $out/$level.lef w]
      puts -nonewline $target [join $result \n]
      close $target
    }
  }

  liberty {
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  }

  sdc {
    set mode $::env(SIGNOFF_MODE)
    set written $work/${level}_${mode}_${corner}_written.sdc
    write_sdc -digits 4 $written

    # PORT DELAYS AS VALUES
    # The SDC counts each port delay from a register clock pin near the mean clock arrival. The
    # timer takes that pin's late arrival for -max input and -min output delays and its early
    # arrival for the other two, and each delay becomes a plain value with that arrival in it.
    set source [open $written]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set arrival {}
    set converted {}
    foreach line $lines {
      if {[regexp {^\s*source\M} $line]} {
        error "handoff: the written SDC sources a file: $line"
      }

      # write_sdc names the driving cell's library, which is the corner's own, so the name is left
      # out and the cell is found at whichever corner reads the SDC
      if {[regsub {^(set_driving_cell) -library \S+} $line {\1} line]
          || [string first -reference_pin $line] < 0} {
        lappend converted $line
        continue
      }

      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> direction delay clock options reference ports]} {
        error "handoff: can't read the delay in: $line"
      }
      set side [lsearch -inline -regexp $options {^-(min|max)$}]
      if {$side eq ""} {
        error "handoff: neither -min nor -max in: $line"
      }
      if {![dict exists $arrival $clock]} {
        with_output_to_variable text { report_arrival -digits 4 [get_pins $reference] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "handoff: no rising arrival of $clock at $reference in:\n$text"
        }
        dict set arrival $clock [dict create pin $reference early $early late $late]
      } elseif {[dict get $arrival $clock pin] ne $reference} {
        error "handoff: $clock has a second reference pin $reference"
      }
      set edge [expr {($direction eq "input") == ($side eq "-max") ? "late" : "early"}]
      set shift [dict get $arrival $clock $edge]
      set value [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
      lappend converted [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" $direction $value $clock $options $ports]
    }

    set note {}
    if {[dict size $arrival]} {
      lappend note "# Port delays are plain values for $corner. Each holds the clock arrival at a register"
      lappend note "# near the mean arrival: the late one in -max input and -min output delays, the early"
      lappend note "# one in -min input and -max output delays (ps)."
      dict for {clock times} $arrival {
        lappend note [format "#   %s at %s: early %.2f, late %.2f" $clock \
          [dict get $times pin] [dict get $times early] [dict get $times late]]
      }
    }
    set first [lsearch -regexp $converted {^set_(input|output)_delay }]
    set target [open $out/${level}_${mode}_$corner.sdc w]
    puts $target [join [linsert $converted [expr {$first < 0 ? [llength $converted] : $first}] {*}$note] \n]
    close $target
  }
}
