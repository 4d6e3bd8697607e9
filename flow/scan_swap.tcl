# Scan flop swap

# scan_replace crashes on ASAP7, so each DFFHQN is replaced by the SDFH of the same drive and Vt here.
# Both have only QN, so no inversion changes. SI stays open until the chains are stitched after placement.
# The first stage of every synchronizer keeps its plain flop: nothing but that flop may sit on the crossing
# path, and no chain may end on it. These flops are the only ones left off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
# Database names keep the netlist's escaped brackets, so the pattern takes them with or without.
set sync_first_stage {(_sync|^u_core_reset|^u_cfg_reset)\.stage_q\\?\[0\\?\]}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    if {[regexp $sync_first_stage [$inst getName]]} {
        puts "scan_swap: kept [$inst getName] as $master_name (synchronizer first stage)"
        dict incr kept $master_name
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }

    # Record the connections
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Replace the instance under the same name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH"
dict for {master count} $kept {
    puts "scan_swap: kept $count $master"
}
