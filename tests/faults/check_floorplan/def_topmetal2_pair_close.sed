# every VSS strap on TopMetal2 1 um south, 4.0 um from its VDD strap, below the kit's 5.0 um beside a wide line
s/\(TopMetal2 8000 + SHAPE STRIPE ( 46160 \)\([0-9]*\)55680 ) ( 2600160 \255680 )/\1\254680 ) ( 2600160 \254680 )/
