"""Copy a database with one VDD shape on M7 inside the first channel, for the abstract to refuse.

Run as: openroad -python -no_splash -exit tests/cases/channel_shape.py DATABASE OUTPUT
"""

import sys

import odb
import openroad


def main():
    database, output = sys.argv[1], sys.argv[2]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()

    # A 0.032 um wire on the first track of channel 0 (x = 4.112 um)
    net = block.findNet("VDD")
    wire = odb.dbSWire_create(net, "ROUTED")
    layer = block.getTech().findLayer("M7")
    odb.dbSBox_create(wire, layer, 4096, 10000, 4128, 20000, "STRIPE")

    odb.write_db(block.getDataBase(), output)
    print(f"channel_shape: {output} has a VDD M7 shape at x = 4.096 to 4.128 um")


if __name__ == "__main__":
    main()
