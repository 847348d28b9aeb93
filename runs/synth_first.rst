=====================================
First synthesis, ENTRIES 32, by unit
=====================================

The first hierarchical synthesis ran on the RTL as it first parsed whole,
while the sorter, merge table and walker were still being edited. Yosys with
the slang front end kept every module (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``), ABC mapped for speed at 1176 ps with no
adder map, LVT and RVT cells and the approved list as don't-use. Areas are
the Liberty areas. Buffers are those that ABC inserted.

The cells of each unit are listed below.

================  =======  ======  ========  ======  ======  =========  ==========
Unit              Cells    Flops   Buffers   Gates   Macros  Cell um2   Macro um2
================  =======  ======  ========  ======  ======  =========  ==========
u_merge_table     71,148   4,420   11,142    32      0       8,852.3    0
u_sorter          11,411   1,256   1,030     0       0       1,379.3    0
u_walker          8,626    1,239   789       8       4       1,051.6    2,106.9
u_park            5,435    1,230   417       0       8       735.8      2,201.5
u_intake          4,463    1,181   259       0       0       613.2      0
u_release         3,277    577     710       0       0       400.6      0
u_counters        1,918    326     133       0       0       240.5      0
u_apb             345      68      44        0       0       44.4       0
reset sync, top   34       6       8         0       0       3.9        0
total             106,657  10,303  14,532    40      12      13,321.5   4,308.4
================  =======  ======  ========  ======  ======  =========  ==========

The design is more than twice the planned 50,000 instances. The merge table
alone holds two thirds of the cells, among them 10,227 XNOR2x2 of the page
and ASID compares and 11,142 buffers. The other units add up to about 35,500
cells, so even the smallest legal size, ENTRIES = 24, gives about 89,000
cells by linear scaling of the table (about 2,200 cells an entry). No legal
ENTRIES reaches 50,000, and the table itself has to shrink.

At 47% utilization the 17,630 um2 of cells and macros need a core of about
37,500 um2, or 158 um by 237 um at 1.5:1.

The XNOR2xp5 is off the approved list, so every compare bit costs an
XNOR2x2 (0.16 um2) where the stock flow would use 0.087 um2.
