# ---------------------------------------------------------------------------
# llr_clip_query.tcl  Object queries of the clip marker change
# ---------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    utl::error FLW 990 "no instance $name in the database"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 991 "[plain_name $inst]/$pin is on no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers in the combinational fan-in of a net (memoised)
proc fanin_registers {net} {
    global fanin_memo
    set name [$net getName]
    if {[info exists fanin_memo($name)]} {
        return $fanin_memo($name)
    }
    set fanin_memo($name) {}
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        set result [list <port>]
    } elseif {[is_register [$iterm getInst]]} {
        set result [list [plain_name [$iterm getInst]]]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set result [list <macro>]
    } else {
        set result {}
        foreach input [input_nets [$iterm getInst]] {
            lappend result {*}[fanin_registers $input]
        }
        set result [lsort -unique $result]
    }
    set fanin_memo($name) $result
    return $result
}

# Function of a cell's output pin from its Liberty view, as a Tcl expression
# on the array "in" of input values
proc output_expression {master pin} {
    global expressions
    if {![info exists expressions($master/$pin)]} {
        set port [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "name == $pin"] 0]
        set function [get_property $port function]
        if {$function eq ""} {
            utl::error FLW 993 "no function for $master/$pin"
        }
        set expressions($master/$pin) [string map {! ~ * & + |} [regsub -all {[A-Za-z_]\w*} $function {$in(&)}]]
    }
    return $expressions($master/$pin)
}

# Values of a net over every test vector at once, one bit a vector (memoised)
proc simulate {net} {
    global simulated vector_mask
    set name [$net getName]
    if {[info exists simulated($name)]} {
        return $simulated($name)
    }
    set iterm [driver $net]
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        utl::error FLW 994 "the select's cone reaches [plain_name $inst], which has no test value"
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set in([[$input getMTerm] getName]) [simulate [$input getNet]]
        }
    }
    set value [expr "([output_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]]) & $vector_mask"]
    set simulated($name) $value
    return $value
}

# Test vectors of one dimension's product registers, with the select that the
# specification gives for each: overflow, or rnd(diff g, 19) above 127, where
# the rounded magnitude is (low + high * 2^12 + 2^18 - 1 + !sign) / 2^19.
# A third of the vectors sit at rounded magnitudes 126 to 129 and 255 to 256.
proc select_vectors {registers dimension count} {
    global simulated vector_mask
    expr {srand(2101)}
    array unset simulated
    set vector_mask [expr {(1 << $count) - 1}]
    set values [dict create]
    foreach register $registers {
        dict set values $register 0
    }
    set expected 0
    for {set vector 0} {$vector < $count} {incr vector} {
        set sign [expr {rand() < 0.5}]
        set over [expr {rand() < 0.05}]
        set kind [expr {rand()}]
        if {$kind < 0.35} {
            set low [expr {int(rand() * (1 << 30))}]
            set high [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
        } elseif {$kind < 0.65} {
            set low [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
            set high [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
        } else {
            set magnitude [lindex {126 127 128 129 255 256} [expr {int(rand() * 6)}]]
            set sum [expr {($magnitude << 19) + int(rand() * 7) - 3 - 0x3ffff - !$sign}]
            set high [expr {int(rand() * (($sum >> 12) + 1))}]
            set low [expr {$sum - ($high << 12)}]
            if {$low < 0 || $low >= (1 << 30)} {
                set low [expr {int(rand() * (1 << 30))}]
            }
        }
        set select [expr {$over || (($low + ($high << 12) + 0x3ffff + !$sign) >> 26) != 0}]
        set expected [expr {$expected | ($select << $vector)}]
        foreach register $registers {
            if {![regexp "product_(\[a-z\]+)_$dimension\\\[?(\[0-9\]*)" $register -> kind bit]} continue
            switch $kind {
                low  { set bit_value [expr {($low >> $bit) & 1}] }
                high { set bit_value [expr {($high >> $bit) & 1}] }
                over { set bit_value $over }
                sign { set bit_value $sign }
            }
            dict set values $register [expr {[dict get $values $register] | ($bit_value << $vector)}]
        }
    }
    foreach register $registers {
        set qn [pin_net [find_inst $register] QN]
        set simulated([$qn getName]) [expr {~[dict get $values $register] & $vector_mask}]
    }
    return $expected
}

# The clamp select of one dimension is found in the forward cone of its
# overflow register: among the nets whose fan-in is exactly that dimension's
# product, overflow and sign registers, the one where the select is formed,
# that is, whose value equals the select (or its inverse) over the test
# vectors and is not merely a buffered or inverted copy of such a net.
proc clamp_select {dimension} {
    global vector_mask
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [regexp "^u_llr\\.product_(low|high|over|sign)_$dimension\[\\\[\$\]" [plain_name $inst]]} {
            lappend registers [plain_name $inst]
        }
    }
    set registers [lsort $registers]
    set overflow [find_inst "u_llr.product_over_$dimension\$_DFF_P_"]
    set start [pin_net $overflow QN]
    set cone [list $start]
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [lsearch -exact $cone $next] >= 0} continue
                lappend cone $next
                lappend queue $next
            }
        }
    }
    set expected [select_vectors $registers $dimension 4096]
    set inverse [expr {~$expected & $vector_mask}]
    set equal {}
    puts "Clamp select $dimension: [llength $registers] product registers, [llength $cone] nets in the\
        overflow's cone"
    foreach net $cone {
        if {$net eq $start || [fanin_registers $net] ne $registers} continue
        set value [simulate $net]
        set differ [expr {min([bit_count [expr {$value ^ $expected}]], [bit_count [expr {$value ^ $inverse}]])}]
        set source [[driver $net] getInst]
        puts [format "  %-20s %-24s %2d loads  %4d of 4096 vectors differ from the select or its inverse" \
                  [plain_name $net] [[$source getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $differ]
        if {$differ == 0} {
            dict set equal [$net getName] [expr {$value == $inverse}]
        }
    }
    set candidates {}
    dict for {name inverted} $equal {
        set source [[driver [$block findNet $name]] getInst]
        set copy 0
        if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            set copy [dict exists $equal [[lindex [input_nets $source] 0] getName]]
        }
        if {!$copy} {
            lappend candidates [$block findNet $name]
        }
    }
    if {[llength $candidates] != 1} {
        utl::error FLW 992 "[llength $candidates] nets qualify as the $dimension clamp select, not exactly one"
    }
    set net [lindex $candidates 0]
    set inverted [dict get $equal [$net getName]]
    puts "Clamp select $dimension: [plain_name $net], driven by\
        [plain_name [[driver $net] getInst]] ([[[[driver $net] getInst] getMaster] getName]),\
        [expr {$inverted ? "inverted" : "true"}]"
    list $net $inverted
}

proc bit_count {value} {
    set count 0
    while {$value} {
        set value [expr {$value & ($value - 1)}]
        incr count
    }
    return $count
}

# The two legs of an AO22, each a pair of nets
proc ao22_legs {inst} {
    if {![string match AO22* [[$inst getMaster] getName]]} {
        utl::error FLW 994 "[plain_name $inst] is not an AO22"
    }
    list [list [pin_net $inst A1] [pin_net $inst A2]] [list [pin_net $inst B1] [pin_net $inst B2]]
}

proc leg_partner {legs net} {
    foreach leg $legs {
        set index [lsearch -exact $leg $net]
        if {$index >= 0} {
            return [lindex $leg [expr {1 - $index}]]
        }
    }
    utl::error FLW 995 "no leg holds [plain_name $net]"
}

# A register's value, from the inverter on its QN
proc register_value {register} {
    foreach iterm [[pin_net $register QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    utl::error FLW 998 "[plain_name $register]/QN drives no inverter"
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc centre {objects} {
    set xs {}
    set ys {}
    foreach object $objects {
        set box [$object getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
