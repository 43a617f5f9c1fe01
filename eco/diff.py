import argparse
import json

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts()}


def connections(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
        pins |= {bterm.getName() for bterm in net.getBTerms()}
        nets[net.getName()] = pins
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("report")
parser.add_argument("--nets", help="file for the names of the nets whose pins changed")
arguments = parser.parse_args()

before = load(arguments.before)
old_instances = instances(before)
old_nets = connections(before)
after = load(arguments.after)
new_instances = instances(after)
new_nets = connections(after)

# INSTANCES
added = sorted(set(new_instances) - set(old_instances))
removed = sorted(set(old_instances) - set(new_instances))
kept = set(new_instances) & set(old_instances)
resized = sorted(name for name in kept if new_instances[name][0] != old_instances[name][0])
moved = sorted(name for name in kept if new_instances[name][1:] != old_instances[name][1:])

# NETS
# A net is touched when it is new or its set of pins differs. Pins of removed instances count,
# so a net that lost a load to the dead-logic sweep is rerouted too.
touched = sorted(name for name, pins in new_nets.items() if old_nets.get(name) != pins)
deleted = sorted(set(old_nets) - set(new_nets))

summary = {
    "cells_added": len(added),
    "cells_removed": len(removed),
    "cells_resized": len(resized),
    "cells_moved": len(moved),
    "nets_touched": len(touched),
    "nets_deleted": len(deleted),
    "added": [[name, *new_instances[name][:2]] for name in added],
    "removed": [[name, old_instances[name][0]] for name in removed],
    "resized": [[name, old_instances[name][0], new_instances[name][0]] for name in resized],
    "moved": moved,
    "touched": touched,
    "deleted": deleted,
}
with open(arguments.report, "w") as handle:
    json.dump(summary, handle, indent=1)
if arguments.nets:
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(touched) + "\n")
print(" ".join(f"{key} {value}" for key, value in summary.items() if isinstance(value, int)))
