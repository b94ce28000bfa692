# contact and via resistances from the sky130A Magic technology file (extract section, typical values), which
# the sign-off extraction takes too; the platform's RC script gives via3 a ninth and via4 a sixtieth of them
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
