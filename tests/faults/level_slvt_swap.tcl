# Flavours swapped: every RVT standard cell of the engine becomes its SLVT twin
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_R$} $name -> base] || [string match TAPCELL* $name]} continue
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(FAULT_OUT)
