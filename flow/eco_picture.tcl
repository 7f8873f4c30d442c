source [file join [file dirname [info script]] load.tcl]

# the revision's database with the spares in use and their nets highlighted
read_db $::env(ECO_DIR)/final/$top.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output $term
    }
  }
  if {$output eq "" || [string match *tie* [$inst getName]]} {
    continue
  }
  select -type Inst -name [$inst getName] -highlight 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      select -type Net -name [$net getName] -highlight 1
    }
  }
}
save_image -width 1600 $::env(ECO_DIR)/eco.png
