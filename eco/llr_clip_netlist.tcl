# ---------------------------------------------------------------------------
# llr_clip_netlist.tcl  Clip marker patched into the synthesized netlist
# ---------------------------------------------------------------------------

source eco/llr_clip_query.tcl

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
foreach library $::env(NETLIST_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST_IN)
link_design $::env(NETLIST_TOP)
set block [ord::get_db_block]
set database [ord::get_db]

# ---------------------------------------------------------------------------
# New cells in place of spares
# ---------------------------------------------------------------------------

# Each cell kind of a spare module maps to the same cell, and the spare flop
# to the register cell of synthesis. The three registers take the names that
# synthesis gives them in the patched RTL.
proc take_cells {x y kinds label} {
    global created
    set cells {}
    foreach kind $kinds {
        if {$kind eq "sdfhx1"} {
            set master_name $::env(NETLIST_REGISTER)
        } elseif {[regexp {^([a-z0-9]+)(x[0-9]+)$} $kind -> function drive]} {
            set master_name "[string toupper $function]${drive}_ASAP7_75t_L"
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 986 "no cell $master_name for $kind"
        }
        lappend cells [odb::dbInst_create [ord::get_db_block] $master llr_clip_cell_[incr created]]
    }
    return $cells
}

proc use_cell {inst role} {
    global used
    set registers {
        "marker register" {u_llr.beat_clip$_DFF_P_}
        "skid register"   {u_llr.skid_data[54]$_DFFE_PP_}
        "output register" {u_llr.out_data[54]$_DFFE_PP_}
    }
    if {[dict exists $registers $role]} {
        $inst rename [dict get $registers $role]
    }
    dict set used [$inst getName] [list [[$inst getMaster] getName] $role]
}

# The marker takes the clock of the position registers
proc marker_clock_net {marker reference} {
    pin_net $reference CLK
}

set created 0
set used [dict create]
source eco/llr_clip_logic.tcl

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

write_verilog $::env(NETLIST_OUT)
puts "Cells added to the synthesized netlist"
dict for {name entry} $used {
    puts [format "  %-34s %-22s %s" $name {*}$entry]
}
