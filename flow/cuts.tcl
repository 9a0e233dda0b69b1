# Cut resistances for extraction
# The technology LEF gives the cuts no resistance, so extraction left the vias out, and the flow
# read long paths at the top up to 29 ps faster at FF than sign-off, which sets them. Each cut
# gets the platform's estimate from setRC.tcl, in ohms, and V9 that of V8.
proc set_cut_resistance {} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
