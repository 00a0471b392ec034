"""Nets that the top ECO changed"""

import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def signature(net):
    """The net's pins, each with its instance's master, place and orientation."""
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pins.append((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                     iterm.getMTerm().getName()))
    pins += [(bterm.getName(),) for bterm in net.getBTerms()]
    return sorted(pins)


def main():
    routed_path, changed_path, output = sys.argv[1:4]
    routed_db, routed = read(routed_path)
    changed_db, changed = read(changed_path)

    # Compare every signal net with the routed one of its name
    names = []
    for net in changed.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        before = routed.findNet(net.getName())
        if before is None or signature(before) != signature(net):
            names.append(net.getName())
    with open(output, "w") as handle:
        handle.writelines(name + "\n" for name in sorted(names))
    print(f"eco nets: {len(names)} of {sum(1 for _ in changed.getNets())} nets changed, listed in {output}")


if __name__ == "__main__":
    main()
