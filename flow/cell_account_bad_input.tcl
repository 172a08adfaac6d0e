# A copy of the final top with one hold buffer renamed, for the cell account
read_db $::env(SOURCE_DB)

set renamed ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set renamed [$inst getName]
    $inst rename spare_$renamed
    break
  }
}
if {$renamed eq ""} {
  error "no hold buffer to rename in $::env(SOURCE_DB)"
}
puts "cell account bad input: $renamed is now spare_$renamed"
write_db $::env(TARGET_DB)
