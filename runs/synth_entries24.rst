================================
Synthesis at ENTRIES 24, by unit
================================

The table size was set to 24, the legal size nearest the instance budget,
and the merge table was restructured (victims ranked a cycle ahead, one-hot
miss ranks, registered walk-queue head). Synthesis settings are those of the
first run. The RTL is commit 7c5c7bb.

The cells of each unit are listed below.

================  =======  ======  ========  ======  ======  =========  ==========
Unit              Cells    Flops   Buffers   Gates   Macros  Cell um2   Macro um2
================  =======  ======  ========  ======  ======  =========  ==========
u_merge_table     57,055   3,734   8,669     24      0       7,066.8    0
u_sorter          11,273   1,263   1,303     0       0       1,380.8    0
u_walker          8,003    1,303   689       8       4       1,018.7    2,106.9
u_park            5,371    1,232   348       8       8       688.7      2,201.5
u_intake          4,463    1,181   259       0       0       614.4      0
u_release         2,155    585     302       8       0       310.2      0
u_counters        1,918    326     133       0       0       240.5      0
u_apb             380      68      23        0       0       46.4       0
reset sync, top   34       6       8         0       0       4.1        0
total             90,652   9,698   11,734    48      12      11,370.6   4,308.4
================  =======  ======  ========  ======  ======  =========  ==========

Against 32 entries the block lost 16,005 cells (15%) and 1,951 um2, of which
the merge table gave 14,093 cells. It is still 81% above the planned 50,000
instances, and the merge table is 63% of it.

The outline for 47% utilization at 1.5:1 is a core of 149.58 um by
224.37 um (die 153.90 um by 228.69 um) with the macros' LEF area of
4,401.8 um2.
