set "::so::activity(clockgate\$_1.ENA)" {2.5e+07 high}
set "::so::activity(clockgate\$_1.CLK)" {2e+09 0.5}
set "::so::activity(u_bank.value\[0\]\$_DFFE_PP_.CLK)" {5e+07 0.0125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
