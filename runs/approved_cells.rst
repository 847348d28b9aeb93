====================================
Approved cell list, first derivation
====================================

``scripts/approved_cells.py derive`` read the slow and fast Liberty files of
the LVT, RVT and SLVT flavours (30 files) and the three cell LEFs. It removed
222 of the 636 cells and kept 414, fillers, decaps and taps included.

=====================================  =======  ==============================
Removal                                Cells    Examples
=====================================  =======  ==============================
Drive below x1 only                    159      INVxp33, NAND2xp5, HB1xp67
More than six inputs only              39       AO322x2, AO333x1, OA331x2
Both reasons                           24       AOI333xp33, OAI322xp33
=====================================  =======  ==============================

AO222x2 and OA222x2 have exactly six inputs and stay. FILLERxp5 is a filler
and stays. The RVT fast library file carries the internal name
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407`` and lacks some arcs of the slow
file (STA-1111 warnings at every stage), which changes no cell on the list.

Failure on bad input
====================

The check mode was run once on a two-instance netlist with an INVxp33 and
failed as it must::

    $ python3 scripts/approved_cells.py check build/flow/tests/bad_netlist.v
    instances            2
    masters              2
      not approved INVxp33_ASAP7_75t_R              1
    FAIL: 1 instances of 1 masters outside the approved list
    exit 1

The same netlist with INVx1 passed. A missing netlist, an unparsable
statement, a missing Liberty file and a Liberty file cut short after 300 kB
each stopped the script with exit 1::

    approved_cells: error: missing netlist build/flow/tests/none.v
    approved_cells: error: build/flow/tests/garbled.v: unparsed statement 'foo bar baz'
    approved_cells: error: .../asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib[.gz]: missing Liberty file
    approved_cells: error: .../asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib: file ends inside group fall_power

The kit's INVBUF files end some simple attributes at the line end without a
semicolon (``area : 0.20412``), which the reader accepts.
