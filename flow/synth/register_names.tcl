# ==========================================================================
# register_names.tcl  -  map register arrays ahead of synthesis
# ==========================================================================

# Register arrays are mapped to flip-flops here, one word per element, so
# that every flip-flop keeps the element and bit of the RTL in its name.
# Left to synth, opt_mem_widen joins the words of an array that is always
# written whole, opt_mem drops its constant bits, and memory_map then names
# the joined word after element 0. The pass is called through yosys, since
# Tcl's own proc command hides it.
yosys proc
memory_collect
memory_map

# Word wires are split into bits, because wreduce would otherwise shorten a
# word with constant bits to one bit and drop the bit index from its name
splitnets {w:*]}
