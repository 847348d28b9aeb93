===================================================
Register names through synthesis, trial run "names"
===================================================

The sign-off comparison of the netlist with the RTL (``rtl``) left 5,901
registers unmatched, 158 differing, 2 undecided and 1,898 found only in the
netlist on the tree of 73076db, while equivalence with the synthesized
netlist and the gate-level runs passed. The pairing failed, not the logic.

Cause
=====

The front end reads every unpacked array (``count``, ``increment``,
``a_page_vpn``, ``s1_vpn``, ``entry_seq`` and others) as a Yosys memory.
Inside ``synth``, ``opt_mem_widen`` joins the words of an array that is always
written whole into one wide word, ``opt_mem`` drops bits that never change,
and ``memory_map`` then names the joined word after element 0. The flow's
rename of flip-flops to their output wires copies that wrong name. For
example ``increment`` (8 words of 4 bits) became one 20-bit word, and the
flop named ``u_counters.increment[0][10]`` holds the RTL's
``increment[4][0]``. 892 of the 10,499 flop names of the base netlist do not
exist in the RTL, and the wrong but valid names cause the differing points
(``a_page_vpn[1][*]``) and a cascade of unmatched ones (``count[1..7]``).

Trial
=====

The arrays were mapped ahead of ``synth`` through the flow's canonicalize
hook (``SYNTH_CANONICALIZE_TCL``), one word per element, and the word wires
split into bits so that ``wreduce`` keeps the bit index::

    yosys proc
    memory_collect
    memory_map
    splitnets {w:*]}

``proc`` is called through ``yosys`` because Tcl's own command hides it.
Synthesis and the floorplan (scan included) ran as the flow variant
``names`` at 4 threads, on the outline of the frozen netlist, and
``signoff run signoff/pwb.toml --only rtl -D variant=names -D stage=2_floorplan``
judged the result.

The following table compares the two synthesized netlists.

==============================  ==============  ==============
Figure                          Base            names
==============================  ==============  ==============
Cells                           83,336          83,346
Area                            15,060.03 µm²   15,075.47 µm²
Flip-flops                      10,499          10,499
Flop names found in the RTL     9,607           10,497
Registers proved by ``rtl``     n/a             10,575 of 10,592
Undecided, on random runs       n/a             17, no difference
Unmatched or differing          6,059           0
==============================  ==============  ==============

The 17 undecided registers (``u_park.write_word`` bits and
``u_walker.g_slot[*].entry[5]``) rest on 64 random runs of 20,000 cycles,
which found no difference. The check itself still failed only because the
pending list had a row for it.

Not done
========

The change is not in the flow yet. The outline script sizes the die from the
synthesized area, and the new netlist would move it by one site (core
150.336 µm wide against the frozen 150.282 µm), so the outline has to be
pinned at its frozen value before the change goes in. The routed database of
run signoff_1a1cea5 was built before it, and equivalence was not run on the
new netlist.
