# write each instance's pins with direction and net, for power_breakdown.py
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETS) w]

foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts $out "I\t$name\t$master"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $out "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $out
