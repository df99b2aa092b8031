# ----------------------------------------------------------------------------
# guards.tcl : stops the flow on loose constraints, macros, supplies
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

# A pattern in the SDC that matches nothing only warns in the timer, and the
# constraint then silently applies to no object. While the SDC is read, each
# query command stops the flow instead. Queries by -of_objects, and those
# with -quiet, are left alone.
proc guard_read_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::guard_raw_$query
        proc ::$query {args} [string map [list QUERY $query FILE $file] {
            set found [guard_raw_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
                error "guard: 'QUERY $args' in FILE matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message options]
    foreach query $queries {
        rename ::$query {}
        rename ::guard_raw_$query ::$query
    }
    if {$failed} { return -options $options $message }
}

# Every endpoint and port is timed: check_setup reports nothing.
proc guard_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string match *Warning* $report]} {
        puts $report
        error "guard: check_setup finds unconstrained or unclocked logic"
    }
    puts "guard: constraints complete"
}

# ============================================================================
# Macros
# ============================================================================

# Each block lies in the core, on the site and row grid, and clear of
# every other block.
proc guard_macros {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set site_x [$site getWidth]
    set site_y [$site getHeight]
    set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

    set faults {}
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
            lappend faults "$name off the site grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] \
                    && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "guard: [llength $faults] macro faults"
    }
    puts "guard: [llength $macros] macros legal"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance is on a net of its own kind, and each
# supply net's shapes form one connected grid.
proc guard_supplies {nets} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        error "guard: [llength $open] supply pins on no supply net"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "guard: supply pins connected, grids [join $nets {, }] whole"
}
