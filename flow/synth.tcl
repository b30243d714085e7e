yosys -import
source $::env(FLOW_SETTINGS)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

set slow_lib $cell_lib_dir/[lindex [dict get $corners slow] 0].lib
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $kit_dir/sg13g2_sram/lib/${master}_[lindex [dict get $corners slow] 1].lib
}
set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use] { lappend dont_use -dont_use $cell }

# kit cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
foreach lib $macro_libs { read_liberty -lib -ignore_miss_dir -setattr blackbox $lib }

# design, with the defines of the design file
set defines [lmap define $::env(DESIGN_DEFINES) { string cat -D $define }]
foreach file $::env(RTL_FILES) { read_verilog -defer -sv {*}$defines $file }
# The top also takes the count as a parameter, as it did before the define, because the order in
# which modules are derived reaches the mapping of the register block.
chparam -set NUM_ENGINES $::env(NUM_ENGINES) $design_name
hierarchy -check -top $design_name
select -assert-count $::env(NUM_ENGINES) $design_name/t:aisd_engine

# msg_tready selects between the packer's two prepared next states, which are kept as nets so that
# the port passes a single mux on its way to every register it loads
setattr -set keep 1 *aisd_packer*/w:go_* *aisd_packer*/w:stop_*

# generic synthesis, hierarchy kept
synth -top $design_name -run :fine
synth -top $design_name -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# clock gates for register banks with a load enable
# Their test enable is tied low here and joined to scan_en with the scan flops, after linking.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_bits
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell n:$* %i

# register names follow the rtl
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# mapping
dfflibmap -liberty $slow_lib {*}$dont_use
opt
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $slow_lib {*}$dont_use -constr $build/abc.constr -D $clock_period_ps
splitnets
setundef -zero

# The packer's prepared next states needed their keep only through mapping. Where synthesis found
# a register's function in another form, they now drive nothing, and the sweep removes them.
setattr -unset keep *aisd_packer*/w:go_* *aisd_packer*/w:stop_*
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# reports
set liberty_args [list -liberty $slow_lib]
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -top $design_name
tee -q -o $reports/synth_check.txt check

package require json
set cell_area {}
foreach lib [concat [list $slow_lib] $macro_libs] {
    set handle [open $lib]
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} continue
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
            dict set cell_area $cell $area
            set cell ""
        }
    }
    close $handle
}
set modules {}
dict for {name figures} [dict get [json::json2dict [tee -q -s result.string stat -json]] modules] {
    dict set modules [string trimleft $name \\] [dict get $figures num_cells_by_type]
}

# cells, buffers, macros and their areas of one instance of a module, submodules included
proc module_sum {name} {
    global modules cell_area
    set sum {0 0 0 0.0 0.0 0.0}
    dict for {type count} [dict get $modules $name] {
        if {[dict exists $modules $type]} {
            set sub [module_sum $type]
        } elseif {[string match RM_IHPSG13_* $type]} {
            set sub [list 0 0 1 0.0 0.0 [dict get $cell_area $type]]
        } elseif {[string match sg13g2_buf_* $type]} {
            set sub [list 1 1 0 [dict get $cell_area $type] [dict get $cell_area $type] 0.0]
        } else {
            set sub [list 1 0 0 [dict get $cell_area $type] 0.0 0.0]
        }
        set sum [lmap total $sum part $sub {expr {$total + $count * $part}}]
    }
    return $sum
}

proc instance_count {name} {
    global modules design_name
    if {$name eq $design_name} { return 1 }
    set count 0
    dict for {parent types} $modules {
        if {[dict exists $types $name]} { incr count [expr {[dict get $types $name] * [instance_count $parent]}] }
    }
    return $count
}

set report [open $reports/synth_area.txt w]
puts $report [format "%-24s %5s %8s %8s %8s %11s %11s %6s %11s" module insts cells buffers no_buf std_um2 no_buf_um2 macros macro_um2]
foreach name [lsort [dict keys $modules]] {
    lassign [module_sum $name] cells buffers macros area buffer_area macro_area
    regsub {^\$paramod\\(\w+)\\.*} $name {\1} label
    puts $report [format "%-24s %5d %8d %8d %8d %11.1f %11.1f %6d %11.1f" $label [instance_count $name] \
        $cells $buffers [expr {$cells - $buffers}] $area [expr {$area - $buffer_area}] $macros $macro_area]
}
close $report
set handle [open $reports/synth_area.txt]
log [read $handle]
close $handle

# hierarchy kept for every listed module
foreach name $keep_modules {
    if {![llength [lsearch -all -glob [dict keys $modules] "*$name*"]]} { error "module $name lost its hierarchy" }
}

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
