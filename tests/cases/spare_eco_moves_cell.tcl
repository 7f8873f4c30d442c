# A patch that the metal-only ECO stage must refuse: besides a correct splice it moves a
# spare buffer by one site, so the stage must stop on the cell comparison.
splice_port cfg_err {inv nand}
set moved [$::block findInst spare_2_buf]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
