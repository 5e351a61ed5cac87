# Detailed route of the timing ECO's changed nets around every kept wire
#
# Run by `openroad -python` after flow/eco.tcl has edited the routed
# database and written it, with the changed nets' wires destroyed and their
# global routes as guides, as 5_2_eco_edit.odb, and their names, one a line,
# as eco_reroute.txt.
#
# The detailed router, given a routed database whose wires are ROUTED,
# works over the kept nets' wires too: on the top's run 50 route, 22 changed
# nets counted about 200,000 violations in its first pass, with and without
# the kept nets' guides, and it moves neighbours' wires; on run 62's ECO it
# still counted 438 after two passes of 16 minutes each. So the route is
# made in a scratch copy of the database in which no kept net can move:
# the kept nets near the nets to route keep their wires as FIXED wires, and
# every other kept net is special, its wires turned into special wires of
# the same shapes (see route_round). The router keeps both as they are and
# routes only the changed nets, which keep their guides. The scratch copy is
# written as DEF with a guide file and routed by a session of its own (see
# below). The routed nets' wires are then copied, opcode by opcode, into
# the database that the round started from, which is written as
# 5_2_eco.odb. Kept nets keep their wiring, but for those whose M1 or M2
# wires pass over a new or resized cell, which are routed again with the
# changed nets.
#
# The result is then checked whole by the detailed router's checker. Each
# later round starts from the round before it and routes again only the
# nets that a new marker names, on both sides of it, around every other
# wire, until the check finds no marker that the ECO's input lacks (see
# driver below). Each round runs this file again as a session of its own
# (ECO_ROUTE_ROUND, and ECO_ROUTE_START for the database it starts from).
#
# Environment: BUILD_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, THREADS, ECO_ROUTE_ROUNDS,
# ECO_ROUTE_NEAR, ECO_RELEASE_HALO; ECO_ROUTE_SELFTEST
# (a count n) copies the first n routed nets of 5_route.odb into a copy with
# their wires destroyed, compares the shapes and stops, as a check of the copy;
# ECO_ROUTE_COMPARE (two reports of the checker) prints the markers of the
# second that the first lacks and stops (tests/cases/eco_check_bad).

import os
import re
import shutil
import subprocess
import sys

import odb
import openroad

build = os.environ["BUILD_DIR"]
reports = os.environ.get("ECO_ROUTE_REPORTS", os.path.join(build, "reports"))
os.makedirs(reports, exist_ok=True)


# Set by the self-test alone, to show that the comparison sees a lost patch
skip_rect = False


def fail(message):
    print(f"eco route: error: {message}", flush=True)
    sys.stdout.flush()
    os._exit(1)


def finish():
    # sys.exit(0) ends `openroad -python` with status 1
    sys.stdout.flush()
    os._exit(0)


def wire_shapes(wire):
    """The wire's segments and vias as (layer or via name, box) tuples."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y, box))
            else:
                shapes.append(("seg", shape.getTechLayer(), box))
    return shapes


def shape_key(entry):
    if entry[0] == "via":
        return ("via", entry[1].getName(), entry[2], entry[3])
    box = entry[2]
    return ("seg", entry[1].getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def hold_as_special(net, shapes):
    """Turn a kept net's wire into special wires of the same shapes."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for entry in shapes:
        if entry[0] == "via":
            odb.dbSBox_create(swire, entry[1], entry[2], entry[3], "NONE")
        else:
            box = entry[2]
            odb.dbSBox_create(swire, entry[1], box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return len(shapes)


def copy_wire(src_net, dst_net, wire_type=None):
    """Copy src_net's wire into dst_net (another database), opcode by opcode;
    with wire_type, every path of the copy takes that type."""
    dst_block = dst_net.getBlock()
    dst_tech = dst_block.getDb().getTech()
    if dst_net.getWire() is not None:
        odb.dbWire_destroy(dst_net.getWire())
    src_wire = src_net.getWire()
    if src_wire is None:
        fail(f"net {src_net.getName()} has no wire after the route")
    dst_wire = odb.dbWire_create(dst_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(src_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(dst_wire)
    junctions = {}

    def layer(src_layer):
        found = dst_tech.findLayer(src_layer.getName())
        if found is None:
            fail(f"no layer {src_layer.getName()}")
        return found

    def rule_after():
        # A path's non-default rule follows it as an opcode of its own
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        src_rule = decoder.getRule()
        ndr = dst_block.findNonDefaultRule(src_rule.getNonDefaultRule().getName())
        if ndr is None:
            fail(f"no rule {src_rule.getNonDefaultRule().getName()}")
        return ndr.getLayerRule(layer(src_rule.getLayer()))

    def jct():
        value = decoder.getJunctionValue()
        if value not in junctions:
            fail(f"net {src_net.getName()}: junction {value} not seen")
        return junctions[value]

    # Opcode: the encoder's call, whether it starts at a junction, whether
    # it names a layer
    path_starts = {
        odb.dbWireDecoder.PATH: (encoder.newPath, False, True),
        odb.dbWireDecoder.JUNCTION: (encoder.newPath, True, False),
        odb.dbWireDecoder.SHORT: (encoder.newPathShort, True, True),
        odb.dbWireDecoder.VWIRE: (encoder.newPathVirtualWire, True, True),
    }
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        count += 1
        if op in path_starts:
            # A path from a layer or a junction; its rule, where it has
            # one, follows as an opcode of its own
            start, from_junction, on_layer = path_starts[op]
            head = [jct()] if from_junction else []
            if on_layer:
                head.append(layer(decoder.getLayer()))
            head.append(decoder.getWireType() if wire_type is None else wire_type)
            rule = rule_after()
            start(*head, *([rule] if rule is not None else []))
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = dst_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            via = dst_block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"no block via {decoder.getVia().getName()} in the edited database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT and skip_rect:
            continue
        elif op == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python form: the four offsets
            # from the path's last point are the opcode's data and its
            # three operands'
            at = decoder.getJunctionId()
            encoder.addRect(*[src_wire.getData(at + k) for k in range(4)])
        elif op == odb.dbWireDecoder.ITERM:
            src_iterm = decoder.getITerm()
            inst = dst_block.findInst(src_iterm.getInst().getName())
            iterm = inst.findITerm(src_iterm.getMTerm().getName()) if inst else None
            if iterm is None:
                fail(f"no pin {src_iterm.getInst().getName()}/{src_iterm.getMTerm().getName()}")
            encoder.addITerm(iterm)
        elif op == odb.dbWireDecoder.BTERM:
            bterm = dst_block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                fail(f"no port {decoder.getBTerm().getName()}")
            encoder.addBTerm(bterm)
        elif op == odb.dbWireDecoder.RULE:
            fail(f"net {src_net.getName()}: a rule without a path")
        else:
            fail(f"net {src_net.getName()}: opcode {op} not handled")
    encoder.end()
    return count


def raw(wire):
    return [(wire.getOpcode(k), wire.getData(k)) for k in range(wire.length())]


def compare(src_net, dst_net):
    """Equal shapes, and equal encodings (opcodes and data, RECT offsets too)"""
    a = sorted(shape_key(e) for e in wire_shapes(src_net.getWire()))
    b = sorted(shape_key(e) for e in wire_shapes(dst_net.getWire()))
    return a == b and raw(src_net.getWire()) == raw(dst_net.getWire()), len(a)


def has_rect(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return False
        if op == odb.dbWireDecoder.RECT:
            return True


def selftest(count):
    src_db = odb.dbDatabase.create()
    odb.read_db(src_db, os.path.join(build, "5_route.odb"))
    dst_db = odb.dbDatabase.create()
    odb.read_db(dst_db, os.path.join(build, "5_route.odb"))
    src_block = src_db.getChip().getBlock()
    dst_block = dst_db.getChip().getBlock()
    done = 0
    for net in src_block.getNets():
        if done >= count:
            break
        if net.isSpecial() or net.getWire() is None:
            continue
        dst_net = dst_block.findNet(net.getName())
        odb.dbWire_destroy(dst_net.getWire())
        copy_wire(net, dst_net)
        same, shapes = compare(net, dst_net)
        if not same:
            fail(f"self-test: net {net.getName()} differs after the copy ({shapes} shapes)")
        done += 1
    # The comparison itself must see a difference: a net's copy set against
    # another net's wire, and a copy with one RECT patch left out
    nets = [n for n in dst_block.getNets() if not n.isSpecial() and n.getWire() is not None]
    same, _ = compare(src_block.findNet(nets[0].getName()), nets[1])
    if same:
        fail("self-test: two different nets compare equal")
    dropped = None
    for net in nets:
        if has_rect(net.getWire()):
            dropped = net
            break
    if dropped is None:
        fail("self-test: no wire with a RECT patch to leave out")
    global skip_rect
    skip_rect = True
    copy_wire(src_block.findNet(dropped.getName()), dropped)
    skip_rect = False
    same, _ = compare(src_block.findNet(dropped.getName()), dropped)
    if same:
        fail(f"self-test: a copy of {dropped.getName()} without its RECT patch compares equal")
    print(f"eco route self-test: {done} nets copied with equal shapes; "
          "two different nets and a copy without a RECT patch compare unequal", flush=True)


if "ECO_ROUTE_SELFTEST" in os.environ:
    selftest(int(os.environ["ECO_ROUTE_SELFTEST"]))
    finish()


ROUND = os.environ.get("ECO_ROUTE_ROUND", "")


def route_round(extra):
    """Round 1 routes the changed nets and the kept nets over changed cells
    around every other kept wire, from the edited database. A later round
    starts from the result of the round before it (ECO_ROUTE_START) and
    routes again only the nets of extra, those that a new marker of that
    round's check names, around every other wire. Either writes 5_2_eco.odb."""
    first = not os.environ.get("ECO_ROUTE_START")
    edit_odb = os.path.join(build, "5_2_eco_edit.odb")
    start_odb = edit_odb if first else os.environ["ECO_ROUTE_START"]
    names = [line.strip() for line in open(os.path.join(build, "eco_reroute.txt")) if line.strip()]
    if not first:
        names = []
    reroute = set(names)
    print(f"eco route: {len(reroute)} changed nets to route, from {os.path.basename(start_odb)}", flush=True)
    if first and not names:
        shutil.copyfile(edit_odb, os.path.join(build, "5_2_eco.odb"))
        print("eco route: nothing to route, 5_2_eco.odb is the edited database", flush=True)
        finish()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(start_odb)
    block = design.getBlock()

    # A kept wire on M1 or M2 over a new or resized cell can cover every access
    # point of the cell's pins; held, it leaves the router a short it cannot
    # mend (the first form of this route on run 50's top: two shorts on M2
    # between a new cell's output net and a kept net over the cell, left after
    # 64 passes). Such nets are released: their wires are destroyed here and
    # routed again on their own guides (from the global route), and copied back
    # with the changed nets. ECO_RELEASE_HALO (um, 0.1 by default) widens each
    # cell's outline for the test.
    cell_names = [line.strip() for line in open(os.path.join(build, "eco_cells.txt")) if line.strip()]
    if not first:
        # The nets over the changed cells were routed in round 1
        cell_names = []
    halo = int(float(os.environ.get("ECO_RELEASE_HALO", "0.1")) * block.getDbUnitsPerMicron())
    cell_boxes = []
    for name in cell_names:
        inst = block.findInst(name)
        if inst is None:
            fail(f"changed cell {name} is not in the database")
        box = inst.getBBox()
        cell_boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    low_layers = {"M1", "M2"}


    def over_cells(shapes):
        for entry in shapes:
            if entry[0] == "via":
                if entry[1].getBottomLayer().getName() not in low_layers:
                    continue
                box = entry[4]
            else:
                if entry[1].getName() not in low_layers:
                    continue
                box = entry[2]
            for b in cell_boxes:
                if box.xMin() <= b[2] and box.xMax() >= b[0] and box.yMin() <= b[3] and box.yMax() >= b[1]:
                    return True
        return False


    released = []
    beside = []
    kept = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getName() in reroute:
            if len(net.getGuides()) == 0:
                fail(f"net {net.getName()} to route has no guides")
            continue
        if net.getWire() is None:
            net.clearGuides()
            continue
        if net.getName() in extra:
            if len(net.getGuides()) == 0:
                fail(f"net {net.getName()} named by the check has no guides to route on")
            odb.dbWire_destroy(net.getWire())
            beside.append(net.getName())
            continue
        if cell_boxes and over_cells(wire_shapes(net.getWire())):
            if len(net.getGuides()) == 0:
                fail(f"net {net.getName()} over a changed cell has no guides to route on")
            odb.dbWire_destroy(net.getWire())
            released.append(net.getName())
            continue
        kept.append(net)

    # Kept nets within ECO_ROUTE_NEAR (um, 1 by default) of a guide of a net
    # to route are held as ordinary nets whose wires are FIXED: the router
    # never moves a fixed net, and checks every rule against its wires, the
    # corner spacing among them, which it does not against special wires
    # (design review T28, T42). Every other kept net is held as special
    # wires of the same shapes, which costs the router far less time on a
    # die that it walks whole.
    near = int(float(os.environ.get("ECO_ROUTE_NEAR", "1")) * block.getDbUnitsPerMicron())
    bucket = 10 * block.getDbUnitsPerMicron()
    corridor = {}
    for name in names + released + beside:
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            grown = (box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near)
            for bx in range(grown[0] // bucket, grown[2] // bucket + 1):
                for by in range(grown[1] // bucket, grown[3] // bucket + 1):
                    corridor.setdefault((bx, by), []).append(grown)

    def in_corridor(box):
        for bx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
            for by in range(box.yMin() // bucket, box.yMax() // bucket + 1):
                for g in corridor.get((bx, by), ()):
                    if box.xMin() <= g[2] and box.xMax() >= g[0] and box.yMin() <= g[3] and box.yMax() >= g[1]:
                        return True
        return False

    source = odb.dbDatabase.create()
    odb.read_db(source, start_odb)
    source_block = source.getChip().getBlock()
    held_fixed = 0
    held_special = 0
    for net in kept:
        shapes = wire_shapes(net.getWire())
        net.clearGuides()
        if any(in_corridor(entry[4] if entry[0] == "via" else entry[2]) for entry in shapes):
            copy_wire(source_block.findNet(net.getName()), net, "FIXED")
            held_fixed += 1
        else:
            hold_as_special(net, shapes)
            held_special += 1
    print(f"eco route: {len(released)} kept nets over the {len(cell_names)} changed cells released: "
          f"{' '.join(sorted(released))}", flush=True)
    print(f"eco route: {len(beside)} nets named by the check of the round before released: "
          f"{' '.join(sorted(beside))}", flush=True)
    missing = extra - set(beside) - reroute - set(released)
    if missing:
        fail(f"nets named by the check are not kept routed nets here: {' '.join(sorted(missing))}")
    names = names + sorted(released) + sorted(beside)
    for name in names:
        if block.findNet(name) is None:
            fail(f"net {name} to route is not in the database")
    print(f"eco route: kept nets held: {held_fixed} with fixed wires within {near / block.getDbUnitsPerMicron()} um "
          f"of the guides of the nets to route, {held_special} as special wires", flush=True)

    # The scratch copy is routed in a session of its own, read from DEF: routed
    # in the session that made the special wires, the router finished clean and
    # then stopped with "double free or corruption" (signal 6) before anything
    # could be written. The changed and released nets keep their guides, which
    # DEF does not carry, so they go in a guide file beside it.
    scratch_def = os.path.join(build, "eco_scratch.def")
    scratch_guides = os.path.join(build, "eco_scratch.guide")
    scratch_odb = os.path.join(build, "eco_scratch_routed.odb")
    for stale in (scratch_def, scratch_guides, scratch_odb):
        if os.path.exists(stale):
            os.remove(stale)
    design.evalTclString(f"write_def {scratch_def}")
    guided = 0
    with open(scratch_guides, "w") as channel:
        for name in names:
            net = block.findNet(name)
            channel.write(f"{name}\n(\n")
            for guide in net.getGuides():
                box = guide.getBox()
                channel.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
            channel.write(")\n")
            guided += 1
    print(f"eco route: scratch DEF and guides of {guided} nets written", flush=True)

    drc = os.path.join(reports, f"eco_drc_{ROUND}.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    end_iter = ""
    if "ECO_ROUTE_END_ITER" in os.environ:
        end_iter = f"-droute_end_iter {int(os.environ['ECO_ROUTE_END_ITER'])}"
    low, high = os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]
    flow = os.path.dirname(os.path.abspath(__file__))
    script = os.path.join(build, "eco_scratch_route.tcl")
    with open(script, "w") as channel:
        channel.write(f"""# Written by flow/eco_route.py: the ECO's scratch route
    source {flow}/setup.tcl
    read_lefs
    read_def {scratch_def}
    read_guides {scratch_guides}
    set_routing_layers -signal {low}-{high} -clock M4-{high}
    detailed_route -output_drc {drc} {end_iter} -verbose 1
    check_antennas -report_file {os.path.join(reports, 'eco_antenna.txt')}
    write_db {scratch_odb}
    """)
    threads = int(os.environ.get("THREADS", "1"))
    log = os.path.join(reports, f"eco_scratch_route_{ROUND}.log")
    with open(log, "w") as channel:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    print(f"eco route: scratch route ended with status {status} (log {log})", flush=True)
    if status != 0 or not os.path.exists(scratch_odb):
        fail(f"the scratch route failed (status {status}, see {log})")

    # The router's last violations: its report lists each one
    if not os.path.exists(drc):
        fail(f"the scratch route wrote no violation report {drc}")
    violations = sum(1 for line in open(drc) if line.startswith("violation type"))
    print(f"eco route: {violations} violations left by the detailed route", flush=True)
    if violations:
        fail(f"{violations} violations after the ECO route (see {drc})")

    routed = odb.dbDatabase.create()
    odb.read_db(routed, scratch_odb)
    routed_block = routed.getChip().getBlock()
    result = odb.dbDatabase.create()
    odb.read_db(result, start_odb)
    result_block = result.getChip().getBlock()
    opcodes = 0
    for name in names:
        source = routed_block.findNet(name)
        if source is None:
            fail(f"net {name} is not in the scratch route")
        opcodes += copy_wire(source, result_block.findNet(name))
        same, shapes = compare(source, result_block.findNet(name))
        if not same:
            fail(f"net {name}: shapes differ after the copy")
    print(f"eco route: {len(names)} routed nets copied ({opcodes} opcodes)", flush=True)
    odb.write_db(result, os.path.join(build, "5_2_eco.odb"))
    print("eco route: 5_2_eco.odb written", flush=True)
    finish()


# The route is judged by the detailed router's own checker run on the whole
# result, in which every net is an ordinary routed net again: the scratch
# route holds distant kept nets as special wires, and the router does not
# count corner spacing against those (run 52: 0 violations in the scratch
# route, and sign-off's routing check then found 65 corner spacings on M2
# and M3 and one spacing cluster on M4, each between an ECO-routed net and
# a kept net; design review T28). The checker is run once on the ECO's input, the
# Vt-swap step's database with every wire as routed, and each round's
# result is compared with it by marker (type, layer and box): a marker
# that the input had too is not the ECO's. A new marker between two signal
# nets is the ECO's to mend; new markers on one signal net alone are
# counted, printed and left to sign-off (see new_markers). The next round
# starts from this round's result and routes again the nets that a new
# marker between two nets names, both of them, so that the router sees
# both sides of the spacing and moves either; every other net, the changed
# nets routed clean before among them, is held as it is (design review
# T42). ECO_ROUTE_ROUNDS (3) rounds at most; a new
# marker between two signal nets after the last, one that names no net to
# route, or a report line that is not understood stops the stage.
MARKER_TYPE = re.compile(r"^violation type: (.+)$")
MARKER_SRCS = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_markers(path):
    """The checker's markers as (type, layer, box, sources) tuples."""
    if not os.path.exists(path):
        fail(f"the checker wrote no report {path}")
    lines = open(path).read().splitlines()
    markers = []
    at = 0
    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        kind = MARKER_TYPE.match(lines[at])
        srcs = MARKER_SRCS.match(lines[at + 1]) if at + 1 < len(lines) else None
        box = MARKER_BOX.match(lines[at + 2]) if at + 2 < len(lines) else None
        if not (kind and srcs and box):
            fail(f"{path}: line {at + 1} is not understood: {lines[at]!r}")
        markers.append((kind.group(1), box.group(5),
                        tuple(round(float(box.group(k)), 4) for k in range(1, 5)),
                        tuple(srcs.group(1).split())))
        at += 3
    return markers


def marker_key(marker):
    return marker[:3]


def marker_nets(marker):
    """The net names among a marker's sources, as the report writes them."""
    return [source[4:] for source in marker[3] if source.startswith("net:")]


def find_net(block, name):
    """The net that a marker names. The report writes a net's name as the
    database holds it, escapes and all (``clknet_3_4__leaf_gen_port\\[5\\]...``
    on the top, ``scan_in[15]`` beside it), so the name is looked up as
    written first and with its escapes undone second."""
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"\\(.)", r"\1", name))
    if net is None:
        fail(f"a marker names the net {name}, which the result lacks")
    return net


def run_check(odb_path, report):
    """The detailed router's checker on the whole of odb_path."""
    if os.path.exists(report):
        os.remove(report)
    script = report + ".tcl"
    with open(script, "w") as channel:
        channel.write(f"# Written by flow/eco_route.py: the check of the ECO's route\n"
                      f"read_db {odb_path}\n"
                      f"drt::check_drc -output_file {report}\n")
    log = report + ".log"
    threads = int(os.environ.get("THREADS", "1"))
    with open(log, "w") as channel:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the check of {odb_path} failed (status {status}, see {log})")
    return read_markers(report)


def summary(markers):
    counts = {}
    for marker in markers:
        counts[(marker[0], marker[1])] = counts.get((marker[0], marker[1]), 0) + 1
    return ", ".join(f"{kind} {layer} {count}" for (kind, layer), count in sorted(counts.items())) or "none"


def driver():
    names = [line.strip() for line in open(os.path.join(build, "eco_reroute.txt")) if line.strip()]
    rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "3"))
    result_odb = os.path.join(build, "5_2_eco.odb")
    if not names:
        route_round(set())
    base = run_check(os.path.join(build, "5_2_eco_vt.odb"), os.path.join(reports, "eco_check_input.rpt"))
    print(f"eco route: the ECO's input has {len(base)} markers ({summary(base)})", flush=True)
    base_keys = set(marker_key(m) for m in base)
    extra = set()
    extra_file = os.path.join(build, "eco_release_checked.txt")
    previous_odb = os.path.join(build, "5_2_eco_previous.odb")
    start = ""
    for number in range(1, rounds + 1):
        with open(extra_file, "w") as channel:
            channel.write("".join(f"{name}\n" for name in sorted(extra)))
        if number > 1:
            # A later round starts from the round before it
            shutil.move(result_odb, previous_odb)
            start = previous_odb
        elif os.path.exists(result_odb):
            os.remove(result_odb)
        env = dict(os.environ, ECO_ROUTE_ROUND=str(number), ECO_ROUTE_EXTRA=extra_file, ECO_ROUTE_START=start)
        log = os.path.join(reports, f"eco_route_round_{number}.log")
        threads = int(os.environ.get("THREADS", "1"))
        with open(log, "w") as channel:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-python",
                                     os.path.abspath(__file__)], env=env,
                                    stdout=channel, stderr=subprocess.STDOUT).returncode
        for line in open(log):
            if line.startswith("eco route"):
                print(f"  round {number}: {line.rstrip()}", flush=True)
        if status != 0 or not os.path.exists(result_odb):
            fail(f"round {number} of the route failed (status {status}, see {log})")
        markers = run_check(result_odb, os.path.join(reports, f"eco_check_{number}.rpt"))
        db = odb.dbDatabase.create()
        odb.read_db(db, result_odb)
        block = db.getChip().getBlock()

        def is_signal(name):
            net = find_net(block, name)
            return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")

        new, single = new_markers(base_keys, markers, is_signal)
        print(f"eco route: round {number}: {len(markers)} markers; not in the input: {len(new)} between "
              f"two signal nets ({summary(new)}), {len(single)} on one signal net ({summary(single)})", flush=True)
        if not new:
            print(f"eco route: the check of round {number} finds no marker between two signal nets "
                  "that the input lacks", flush=True)
            finish()
        add = set()
        for marker in new:
            for name in marker_nets(marker):
                if is_signal(name):
                    add.add(find_net(block, name).getName())
        print(f"eco route: round {number}: {len(add)} nets named by the new markers to route again: "
              f"{' '.join(sorted(add))}", flush=True)
        if number == rounds:
            fail(f"{len(new)} markers between two signal nets that the input lacks after {rounds} rounds "
                 f"(see {reports}/eco_check_{number}.rpt)")
        if not add:
            fail(f"round {number}: the {len(new)} new markers name no net to route again")
        extra = add


def new_markers(base_keys, markers, is_signal):
    """The markers that the input lacks: those between two signal nets,
    which the ECO must mend, and those on one signal net alone.

    Markers on one signal net (against a rail, a cell's own shapes or
    nothing named) stand in the router's checker by the hundred on a route
    that the router itself reports clean and that sign-off's routing check
    passes (368 on run 54's routed lane, whose router left one), so they
    are counted and printed, and left to sign-off. The scratch route's
    blind spot was the spacing between a net it routes and a kept net held
    as special wires, and both of those are signal nets in the result."""
    new = []
    single = []
    for marker in markers:
        if marker_key(marker) in base_keys:
            continue
        if len(set(name for name in marker_nets(marker) if is_signal(name))) >= 2:
            new.append(marker)
        else:
            single.append(marker)
    return new, single


def compare_reports(spec):
    """ECO_ROUTE_COMPARE=INPUT,RESULT: the driver's comparison of two of the
    checker's reports alone, for the project's own test of it."""
    input_report, result_report = spec.split(",")
    base_keys = set(marker_key(m) for m in read_markers(input_report))
    markers = read_markers(result_report)
    new, single = new_markers(base_keys, markers, lambda name: True)
    nets = sorted(set(name for m in new for name in marker_nets(m)))
    print(f"eco route compare: {len(markers)} markers, not in the input: {len(new)} between two nets "
          f"({summary(new)}), {len(single)} on one net ({summary(single)}); nets {' '.join(nets) or 'none'}",
          flush=True)


if "ECO_ROUTE_COMPARE" in os.environ:
    compare_reports(os.environ["ECO_ROUTE_COMPARE"])
    finish()
elif ROUND:
    extra = set()
    if os.environ.get("ECO_ROUTE_EXTRA"):
        extra = set(line.strip() for line in open(os.environ["ECO_ROUTE_EXTRA"]) if line.strip())
    route_round(extra)
else:
    driver()
    finish()
