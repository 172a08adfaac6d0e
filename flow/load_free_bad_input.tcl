# A copy of a database with one buffer added on a scan input net and no load.
# Its name is that of a hold buffer, so that the cell account classes it.
source [file join [file dirname [info script]] common.tcl]

read_technology SS
read_db $::env(SOURCE_DB)

set net [[[block] findBTerm "scan_in\[0\]"] getNet]
set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
[$buffer findITerm A] connect $net
$buffer setLocation [[[block] getCoreArea] xMin] [[[block] getCoreArea] yMin]
$buffer setPlacementStatus PLACED
puts "load-free bad input: hold999999 on [$net getName]"
write_db $::env(TARGET_DB)
