# ==========================================================================
# rc_wires.py  -  routed wire length and vias per net and layer
# ==========================================================================

# Runs inside OpenROAD: openroad -python rc_wires.py DATABASE OUTPUT

import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python rc_wires.py DATABASE OUTPUT")
database_path, output_path = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    sys.exit(f"rc_wires: no design in {database_path}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

routing_layers = [layer.getName() for layer in database.getTech().getLayers()
                  if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 0]
routing_layers.sort(key=lambda name: database.getTech().findLayer(name).getRoutingLevel())
level = {name: database.getTech().findLayer(name).getRoutingLevel() for name in routing_layers}
cut_names = [f"V{index}" for index in range(1, len(routing_layers))]

path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
via_codes = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)


def drives_clock(instance):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None
               and iterm.getNet().getSigType() == "CLOCK" for iterm in instance.getITerms())


# Clock trunk nets reach only tree cells, leaf nets reach sinks
def clock_kind(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads and all(drives_clock(iterm.getInst()) for iterm in loads):
        return "CLOCK_TRUNK"
    return "CLOCK_LEAF"


# Decode every routed net
nets_written = 0
with open(output_path, "w") as output:
    output.write("\t".join(["net", "type"] + routing_layers + cut_names) + "\n")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(routing_layers, 0)
        vias = dict.fromkeys(cut_names, 0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        virtual = False
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code in path_starts:
                layer = decoder.getLayer().getName()
                last = None
                virtual = False
            elif code == odb.dbWireDecoder.VWIRE:
                layer = decoder.getLayer().getName()
                last = None
                virtual = True
            elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if code == odb.dbWireDecoder.POINT:
                    point = decoder.getPoint()
                else:
                    point = decoder.getPoint_ext()
                if last is not None and not virtual:
                    length[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            elif code in via_codes:
                new_layer = decoder.getLayer().getName()
                vias[f"V{min(level[layer], level[new_layer])}"] += 1
                layer = new_layer
        kind = clock_kind(net) if net.getSigType() == "CLOCK" else net.getSigType()
        fields = [net.getName(), kind]
        fields += [f"{length[name] / micron:.4f}" for name in routing_layers]
        fields += [str(vias[name]) for name in cut_names]
        output.write("\t".join(fields) + "\n")
        nets_written += 1

print(f"rc_wires: {nets_written} routed nets written to {output_path}")
