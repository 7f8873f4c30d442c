source [file join [file dirname [info script]] load.tcl]

# the revision's database with the spares in use and their nets highlighted
read_db $::env(ECO_DIR)/final/$top.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        select -type Inst -name [$inst getName] -highlight 0
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && ![string match *tie* [[$net getITerms] 0]] && [[$net getSigType] eq "SIGNAL"]} {
            select -type Net -name [$net getName] -highlight 1
          }
        }
      }
    }
  }
}
save_image -width 1600 $::env(ECO_DIR)/eco.png
