import sys

import odb


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = None
            continue
        # The raw encoding holds every point, extension, layer, via and pin of
        # the wire, so any change to the routing shows.
        result[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_wire_diff.py START.odb ECO.odb CHANGED_NETS.txt")
    start_path, eco_path, nets_path = sys.argv[1:4]
    changed = {line.strip() for line in open(nets_path) if line.strip()}
    if not changed:
        print("eco_wire_diff FAIL: the list of changed nets is empty")
        sys.exit(1)
    start = wires(start_path)
    eco = wires(eco_path)
    unchanged = [name for name in start if name not in changed]
    differ = [name for name in unchanged if name in eco and start[name] != eco[name]]
    lost = [name for name in unchanged if name not in eco]
    unrouted = [name for name in changed if eco.get(name) is None]
    passed = not (differ or lost or unrouted)
    print(f"eco_wire_diff {'PASS' if passed else 'FAIL'}: {len(changed)} changed nets, {len(unrouted)} of them "
          f"without a wire; {len(unchanged)} other nets, {len(differ)} with another wire, {len(lost)} missing")
    for name in (differ + lost + unrouted)[:20]:
        print(f"  {name}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
