# ============================================================================
# port_groups.tcl
# The registers at the pads of each port group
# ============================================================================

# Registers at the pads of each group are clocked at a designed offset from
# their domain, so the skew stage and the own clock check judge them apart
# from their domain's skew. Sourced after flow/common.tcl.
set port_groups {
    link_receive  {lnk_rx_data* lnk_rx_frame}
    pcix_bus      {pcix_ad* pcix_cbe_n* pcix_par pcix_frame_n pcix_irdy_n pcix_trdy_n pcix_stop_n
                   pcix_devsel_n pcix_idsel pcix_perr_n pcix_serr_n}
}

# Port registers: those that take a pad's data, and those that drive a pad's
# output or enable, past buffers and inverters
proc port_registers {patterns} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    set registers {}
    foreach port $ports {
        set pad [find_pad $port]
        if {$pad eq "NULL"} {
            error "no pad for $port"
        }
        foreach iterm [$pad getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "pad"} continue
            if {[$iterm getIoType] eq "OUTPUT"} {
                foreach sink [sink_pins $net] {
                    if {[[$sink getMTerm] getName] eq "D"} {
                        lappend registers "[[$sink getInst] getName]/CLK"
                    }
                }
            } else {
                set driver [net_driver [source_net $net]]
                if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
                    lappend registers "[[$driver getInst] getName]/CLK"
                }
            }
        }
    }
    return [lsort -unique [lmap name $registers {plain_name $name}]]
}
