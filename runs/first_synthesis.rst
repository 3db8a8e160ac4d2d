First synthesis and the number of correlators
=============================================

The first synthesis of every unit at the SS corner (RVT and LVT cells, 1,000 ps core clock, registers kept, trial
scripts) gave these counts. The trackers were built at both ends of the range that their history depth allows.

========================== ========= ===========
Unit                       Cells     Flops
========================== ========= ===========
``hos_lane`` (one lane)    10,949    2,973
``hos_tracker``, NCORR 8   8,752     2,166
``hos_tracker``, NCORR 12  10,384    2,566
top's own logic            3,110     902
========================== ========= ===========

The top's own cells are its logic plus both trackers: 20,614 at NCORR 8 and 23,878 at NCORR 12. NCORR below 8 would
need refreshes of more than 1,024 samples, which the 256x64 history banks cannot hold, so 8 is the value nearest the
planned 19,000 cells. With NCORR 8 a refresh is 16 passes of 128 cycles, 2,048 cycles.

A lane partition is about half of the planned 21,000 cells. Its NCO tables came out far smaller than a full table
would be, and the rest of the lane is what the specification asks for, so the real count stands and nothing was added
to reach a size.
