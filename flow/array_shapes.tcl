# Array shapes

# Read the RTL with its arrays kept
# Synthesis flattens every unpacked array (--no-implicit-memories). This read keeps them as memories, as a
# reading of the RTL for comparison does, and the synthesized netlist is renamed after it.
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
yosys read_liberty -lib {*}[glob [file join $lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]] \
    [file join $lib_dir fakeram7_256x256.lib] [file join $lib_dir fakeram_256x64.lib]
yosys read_slang --compat=vcs --ignore-assertions --top gloucester_dbf {*}$::env(RTL_FILES)
yosys memory_collect

# Read each array's width, size and first unpacked range
# The memory gives the lowest index but not the direction of the range, which sets the element order of the
# flattened vector. The range is read after the name at the declaration's source position.
set lines {}
foreach memory [lsort [split [string trim [yosys tee -q -s result.string select -list t:\$mem_v2]] \n]] {
    set split [string first / $memory]
    set module [string range $memory 0 [expr {$split - 1}]]
    set name [string range $memory [expr {$split + 1}] end]
    # Skip the constant tables of case statements
    if {[string index $name 0] eq "\$"} continue
    set width [rtlil::get_param -uint $module $name WIDTH]
    set size [rtlil::get_param -uint $module $name SIZE]
    set offset [rtlil::get_param -int $module $name OFFSET]
    set source [rtlil::get_attr -string $module $name src]

    if {![regexp {^(.*):([0-9]+)\.([0-9]+)} $source -> path line column]} {
        error "array_shapes: $name has no source position ($source)"
    }
    set file [open $path]
    set text [lindex [split [read $file] \n] [expr {$line - 1}]]
    close $file
    set text [string range $text [expr {$column - 1}] end]
    set identifier [lindex [split $name .] end]
    if {![string match "$identifier*" $text]
        || ![regexp {^\s*\[([^\]]*)\]} [string range $text [string length $identifier] end] -> range]} {
        error "array_shapes: no unpacked range after $identifier at $path:$line"
    }
    if {[string first : $range] < 0} {
        set left 0
        set right [expr {$size - 1}]
    } elseif {![regexp {^\s*([0-9]+)\s*:\s*([0-9]+)\s*$} $range -> left right]} {
        error "array_shapes: range \[$range\] of $name is not a pair of numbers"
    }
    if {min($left, $right) != $offset || abs($left - $right) + 1 != $size} {
        error "array_shapes: range \[$range\] of $name does not hold $size elements from $offset"
    }
    lappend lines "$name $left $right $width"
}
if {[llength $lines] == 0} {
    error "array_shapes: the RTL has no array"
}

# Write the table
set table_path [file join $::env(FLOW_BUILD) arrays.txt]
set table [open $table_path w]
puts $table [join $lines \n]
close $table
puts "array_shapes: [llength $lines] arrays written to $table_path"
