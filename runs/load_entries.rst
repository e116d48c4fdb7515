Choice of N, the load entries per slice
=======================================

The slice was synthesized at the real clock (914.286 ps) with N = 32, 48 and 64, and each
netlist was floorplanned at 56% and placed. The counts come from the synthesized netlist of each
run; N = 32 and 64 were built from a copy of the package with only ``LOAD_ENTRIES`` changed.

====  ===================  ==========================  ======  ============  ===========
N     synthesized cells    without buffers and ties    flops   placed cells  placed WNS
====  ===================  ==========================  ======  ============  ===========
32    45,804               45,165                      8,469   58,404        +35.2 ps
48    55,846               54,977                      9,741   71,158        +29.1 ps
64    66,449               65,335                      11,013  85,124        -0.6 ps
====  ===================  ==========================  ======  ============  ===========

The slice grows by about 645 cells per load entry from a base of about 25,200. The planned
size is 68,000 cells per slice; N = 64, the top of the accepted range, comes nearest
(66,449 synthesized cells). We set N = 64, so the queue holds 256 loads.

The cost is timing and capacity. The placed WNS at N = 64 falls to -0.6 ps, within the 46 ps
allowed at this stage, and the placed slice has about 85,000 cells before the clock tree and
hold repair, inside what one sign-off run of this machine holds. The LSN stays at 10 bits,
twice the 256 loads in flight.
