set yapok_fe_mode func
source [file join [file dirname [info script]] yapok_fe_1ghz.common.sdc]
