# Damage a final database in place: every clock gate's loads move to the gate's own clock net
set odb $::env(ODB)
read_db $odb
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $source
    incr moved
  }
}
puts "clock pins moved ahead of their gates: $moved"
write_db $odb
