# a line that each new case of the revision 4 bench prints on revision 3's RTL: the run, a tab, the line
errors	DROP_COUNT after the part 1 that followed a one-granule read of its source: 0, expected 1
errors	DROP_COUNT after the part 1 that followed a staging write and its data of its source: 0, expected 1
errors	DROP_COUNT after the part 1 that followed a flit of type 0 of its source: 1, expected 2
errors	DROP_COUNT after the part 1 that followed a read to another node of its source: 1, expected 2
errors	flits behind a read that waits for a tag: 0 of the four flits without a credit, expected at least the three behind it
errors	read 2 through aperture 1, taken before APER_1 changed from UPPER 11 to 33, issued on AR at 3300202000, expected 1100202000
noc_reset	STATUS read in a noc reset of 4000 cycles: PREADY after
noc_reset	STATUS read while the noc side drains: PREADY after
mem_reset	a read taken while mem_rst_n was low got RD_DATA
mem_reset	the 35-granule copy after a copy cut by mem_rst_n left granules unwritten: 1 of 35, the first at 00230104e0
