foreach name {RC_ODB RC_SPEF RC_LENGTHS RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "rc correlation: $name is not set"
        exit 1
    }
}
foreach path [list $::env(RC_ODB) $::env(RCX_RULES)] {
    if {![file readable $path]} {
        puts "rc correlation: cannot read $path"
        exit 1
    }
}
file delete -force $::env(RC_SPEF) $::env(RC_LENGTHS)

read_db $::env(RC_ODB)

# extraction as at the finish stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)

# drawn wire of every signal and clock net, by layer
report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(RC_LENGTHS)
