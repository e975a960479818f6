read_db $::env(SVU_CASE_IN)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && ![[$inst getMaster] isFiller]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(SVU_CASE_OUT)
