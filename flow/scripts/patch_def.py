#!/usr/bin/env python3
"""Scratch DEF and splice script for the route of the patch stage's nets.

The patch stage keeps every wire of the routed database except those of the nets that it changed. The
router of this flow rips up and moves wires of nets that it was not asked to route, clock nets included
(patch-4 to patch-6), so the changed nets are routed in a scratch database in which every other routed net
is a special net: its wires become special wires, which the router keeps and routes around.

  patch_def.py scratch FULL.def NETS.txt GUIDES OUT.def OUT.guide WIDTHS.txt
      FULL.def is the patched database written as DEF, NETS.txt the changed nets (one a line), GUIDES the
      global route of the whole block, WIDTHS.txt the routing layers' default widths (LAYER=WIDTH in
      database units, one a line; every non-default rule of this flow keeps those widths and doubles the
      spacing only). OUT.def has every routed net that is not listed as a special net with
      its wiring as special wires; the listed nets stay regular and unrouted. OUT.guide has the listed nets'
      guides only.
  patch_def.py walls FULL.def NETS.txt MARGIN
      Adds to NETS.txt every held net of FULL.def with a wire or via on M2 to M7 within MARGIN (DEF units)
      of a routing blockage on that layer (the notch), so that the first round routes them again too.
  patch_def.py markers REPORT NETS.txt [FULL.def]
      Exit status 0 if the scratch route's marker report is empty; otherwise the held nets named in its
      markers are added to NETS.txt, to be routed again in the next round, with status 2. For a marker
      that names no held net, the held nets of FULL.def (by default 5_6_patch_placed.def beside NETS.txt)
      near it are added instead (see markers below).
  patch_def.py merge BASE.def ROUTED.def ROUND.txt OUT.def
      BASE.def with the statement of every net in ROUND.txt replaced by its routed statement from
      ROUTED.def, the scratch database after a round. From the second round on the scratch DEF is built
      from OUT.def, so the nets routed in earlier rounds are held with their new wires.
  patch_def.py next REPORT ROUND.txt BASE.def ALL.txt
      Exit status 0 if the round's marker report is empty. Otherwise ROUND.txt is rewritten with the nets
      of the next round only: the nets of this round that a marker names, the held nets that a marker
      names, and the held nets of BASE.def (the merged DEF) near a marker that names no held net, as in
      markers below; the new ones are added to ALL.txt, the nets that the splice takes; status 2.
  patch_def.py cornerfix SPLICED.def NETS.txt TECH.lef WIDTHS.txt OUT.tcl REPORT.txt
      SPLICED.def is the patched database after the splice. Every pair of a listed net's and another net's
      rectangles on M1 to M4 whose facing convex corners are closer than the corner-to-corner spacing
      is mended by stretching one wire's end along its track until the two run side by side (see
      cornerfix below). OUT.tcl appends the stretches with odb's wire encoder; REPORT.txt lists each pair
      and its mend (the boxes that the corner stage checks with the router's own rule check). A pair with
      no legal stretch is listed as unmended; exit status 0 either way, 1 on any parse error.
  patch_def.py splice ROUTED.def NETS.txt OUT.tcl
      ROUTED.def is the scratch database after the route. OUT.tcl rebuilds the listed nets' wires in the
      patched database with odb's wire encoder, path by path as the DEF reader does.

Any line that the parser does not know stops it with an error.
"""
import os
import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")


def read_section(lines, name):
    """Return (start, end) line indices of a DEF section, the header and END lines included."""
    start = end = None
    for i, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = i
        elif start is not None and line.startswith("END " + name):
            end = i
            break
    if start is None or end is None:
        raise SystemExit(f"patch_def: no {name} section")
    return start, end


def split_nets(lines, start, end):
    """Split the NETS section body into statements, each a list of lines, ending in ';'."""
    nets = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = []
    if current:
        raise SystemExit("patch_def: unterminated net statement")
    return nets


def net_name(statement):
    match = re.match(r"\s*-\s+(\S+)", statement[0])
    if not match:
        raise SystemExit(f"patch_def: unparsed net line: {statement[0].strip()}")
    return match.group(1)


def parse_net(statement):
    """Return the header text (connections and properties) and the list of wiring elements.

    Each element is (layer, taper, items), where items are ('pt', x, y, ext), ('via', name) or
    ('rect', dx1, dy1, dx2, dy2) in the order of the DEF."""
    text = " ".join(line.strip() for line in statement)
    text = text.rstrip()
    if not text.endswith(";"):
        raise SystemExit(f"patch_def: statement without ';': {text[:80]}")
    text = text[:-1].rstrip()
    marker = text.find("+ ROUTED ")
    if marker < 0:
        return text, []
    header = text[:marker].rstrip()
    wiring = text[marker + len("+ ROUTED "):]
    elements = []
    for chunk in re.split(r"\s+NEW\s+", wiring):
        tokens = chunk.split()
        if not tokens:
            raise SystemExit(f"patch_def: empty wiring element in {header[:60]}")
        layer = tokens[0]
        rest = chunk[len(layer):].strip()
        taper = False
        if rest.startswith("TAPER "):
            taper = True
            rest = rest[len("TAPER "):].strip()
        items = []
        last = [None, None]
        while rest:
            if rest.startswith("("):
                match = POINT.match(rest)
                if not match:
                    raise SystemExit(f"patch_def: unparsed point in {header[:60]}: {rest[:40]}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if x is None or y is None:
                    raise SystemExit(f"patch_def: '*' without an earlier point in {header[:60]}")
                ext = None if match.group(3) is None else int(match.group(3))
                items.append(("pt", x, y, ext))
                last = [x, y]
                rest = rest[match.end():].strip()
            elif rest.startswith("RECT "):
                match = re.match(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                if not match:
                    raise SystemExit(f"patch_def: unparsed RECT in {header[:60]}: {rest[:40]}")
                items.append(("rect",) + tuple(int(v) for v in match.groups()))
                rest = rest[match.end():].strip()
            else:
                match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)", rest)
                if not match or match.group(1) in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                    raise SystemExit(f"patch_def: unparsed wiring in {header[:60]}: {rest[:40]}")
                items.append(("via", match.group(1)))
                rest = rest[match.end():].strip()
        elements.append((layer, taper, items))
    return header, elements


def special_wiring(elements, widths, name):
    """Special wiring statements for a held net: every segment a path of the layer's width with the
    regular wire's extension (half the width unless the DEF gives one), every via at its point, every
    patch rectangle a RECT."""
    parts = []
    for layer, _taper, items in elements:
        if layer not in widths:
            raise SystemExit(f"patch_def: no width for layer {layer} on net {name}")
        width = widths[layer]
        points = [item for item in items if item[0] == "pt"]
        half = width // 2
        previous = None
        for item in items:
            if item[0] == "pt":
                if previous is not None:
                    x1, y1, e1 = previous[1], previous[2], previous[3]
                    x2, y2, e2 = item[1], item[2], item[3]
                    e1 = half if e1 is None else e1
                    e2 = half if e2 is None else e2
                    parts.append(f"NEW {layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
                previous = item
            elif item[0] == "via":
                if previous is None:
                    raise SystemExit(f"patch_def: via without a point on net {name}")
                parts.append(f"NEW {layer} 0 ( {previous[1]} {previous[2]} ) {item[1]}")
            else:
                if previous is None:
                    raise SystemExit(f"patch_def: RECT without a point on net {name}")
                _, dx1, dy1, dx2, dy2 = item
                x, y = previous[1], previous[2]
                parts.append(f"RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        if not points:
            raise SystemExit(f"patch_def: wiring element without a point on net {name}")
    return parts


def scratch(full_def, nets_file, guides_file, out_def, out_guide, widths):
    lines = open(full_def).read().split("\n")
    wanted = [line.strip() for line in open(nets_file) if line.strip()]
    wanted_set = set(wanted)
    start, end = read_section(lines, "NETS")
    statements = split_nets(lines, start, end)
    regular = []
    special = []
    found = set()
    released = 0
    # A changed net with one connection left (a clock buffer whose registers all moved) has no guide and
    # needs no route.
    single = set()
    for statement in statements:
        name = net_name(statement)
        if name in wanted_set:
            found.add(name)
            header, elements = parse_net(statement)
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) < 2:
                single.add(name)
            if elements:
                # A held net that an earlier round released (see markers): routed again without its wires.
                statement = [f"    {header.strip()} ;"]
                released += 1
            regular.append(statement)
            continue
        header, elements = parse_net(statement)
        if not elements:
            # A net with two or more connections and no wires would stay open.
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) >= 2:
                raise SystemExit(f"patch_def: net {name} has no wires and is not a changed net")
            regular.append(statement)
            continue
        parts = special_wiring(elements, widths, name)
        # A special net takes its connections and USE; the non-default rule has no meaning there.
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        # Paths first, then the patch rectangles: a NEW after a '+ RECT' would not continue the wiring.
        paths = [part for part in parts if not part.startswith("RECT ")]
        rects = [part for part in parts if part.startswith("RECT ")]
        text = [f"    {header}"]
        for index, part in enumerate(paths):
            if index == 0:
                text.append(f"      + ROUTED {part[len('NEW '):]}")
            else:
                text.append(f"      {part}")
        for part in rects:
            text.append(f"      + {part}")
        text[-1] += " ;"
        special.append(text)
    shapes = sum(len(text) - 1 for text in special)
    with open(out_def + ".shapes", "w") as stream:
        stream.write(f"{len(special)} {shapes}\n")
    missing = wanted_set - found
    if missing:
        raise SystemExit(f"patch_def: {len(missing)} changed nets not in the DEF, e.g. {sorted(missing)[0]}")
    sp_start, sp_end = read_section(lines, "SPECIALNETS")
    count = int(re.match(r"SPECIALNETS\s+(\d+)", lines[sp_start]).group(1))
    out = []
    out.extend(lines[:sp_start])
    out.append(f"SPECIALNETS {count + len(special)} ;")
    out.extend(lines[sp_start + 1:sp_end])
    for text in special:
        out.extend(text)
    out.append(lines[sp_end])
    # Between the sections, keep what the DEF has (for example GROUPS after NETS).
    between = lines[sp_end + 1:start] if sp_end < start else None
    if between is None:
        raise SystemExit("patch_def: SPECIALNETS after NETS is not handled")
    out.extend(between)
    out.append(f"NETS {len(regular)} ;")
    for statement in regular:
        out.extend(statement)
    out.extend(lines[end:])
    with open(out_def, "w") as stream:
        stream.write("\n".join(out))
    # Guides of the changed nets only. A net that an earlier round's marker left against obstructions has
    # its guides widened by one global-route cell a side for each such round (see markers).
    widen = {}
    if os.path.exists(nets_file + ".widen"):
        for line in open(nets_file + ".widen"):
            if line.strip():
                widen[line.strip()] = widen.get(line.strip(), 0) + 1
    kept = 0
    with open(guides_file) as stream, open(out_guide, "w") as result:
        name = None
        block = []
        for line in stream:
            stripped = line.strip()
            if name is None:
                if not stripped:
                    continue
                name = stripped
                block = [line]
                continue
            block.append(line)
            if stripped == ")":
                if name in wanted_set:
                    if name in widen:
                        block = widen_guides(block, widen[name])
                    result.writelines(block)
                    kept += 1
                name = None
        if name is not None:
            raise SystemExit("patch_def: unterminated guide")
    if kept < len(wanted_set - single) or kept > len(wanted_set):
        raise SystemExit(f"patch_def: guides for {kept} of {len(wanted_set)} changed nets "
                         f"({len(single)} with one connection)")
    print(f"patch_def: {len(special)} held nets as special nets, {len(wanted)} changed nets kept regular "
          f"({released} of them released with their wires removed), {kept} guides")


def routing_blockages(lines):
    """The DEF's routing blockages, a list of rectangles for each layer. Placement blockages are skipped."""
    blockages = {}
    try:
        start, end = read_section(lines, "BLOCKAGES")
    except SystemExit:
        return blockages
    for line in lines[start + 1:end]:
        match = re.fullmatch(r"\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*", line)
        if match:
            blockages.setdefault(match.group(1), []).append(tuple(int(v) for v in match.groups()[1:]))
        elif not re.fullmatch(r"\s*-\s+PLACEMENT\s+RECT\s+\(.*\)\s*;\s*", line):
            raise SystemExit(f"patch_def: unparsed blockage line: {line.strip()}")
    return blockages


def widen_guides(block, cells):
    """A net's guide lines (its name, '(', boxes, ')') with every box grown by cells global-route cells a
    side, the cell being the smallest box side of the net."""
    boxes = []
    for line in block[2:-1]:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"patch_def: unparsed guide line: {line.strip()}")
        boxes.append([int(v) for v in fields[:4]] + [fields[4]])
    if not boxes:
        return block
    cell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes) * cells
    grown = [f"{max(0, b[0] - cell)} {max(0, b[1] - cell)} {b[2] + cell} {b[3] + cell} {b[4]}\n" for b in boxes]
    return block[:2] + grown + block[-1:]


def tcl_quote(name):
    return "{" + name + "}" if not re.search(r"[{}]", name) else '"' + re.sub(r'([\[\]$"\\])', r"\\\1", name) + '"'


def splice(routed_def, nets_file, out_tcl):
    lines = open(routed_def).read().split("\n")
    wanted = [line.strip() for line in open(nets_file) if line.strip()]
    wanted_set = set(wanted)
    start, end = read_section(lines, "NETS")
    routed = {}
    single = set()
    for statement in split_nets(lines, start, end):
        name = net_name(statement)
        if name in wanted_set:
            header, routed[name] = parse_net(statement)
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) < 2:
                single.add(name)
    missing = wanted_set - set(routed)
    if missing:
        raise SystemExit(f"patch_def: {len(missing)} changed nets not in the routed DEF")
    with open(out_tcl, "w") as out:
        out.write("# Generated by flow/scripts/patch_def.py splice from the scratch route's DEF: do not edit.\n")
        out.write("set tech [ord::get_db_tech]\nset block [ord::get_db_block]\nset spliced 0\nset released 0\nset unrouted {}\n")
        for name in wanted:
            elements = routed[name]
            # DEF names escape brackets; the database's names keep the escapes as written by write_def.
            out.write(f"set net [$block findNet {tcl_quote(name)}]\n")
            out.write(f"if {{$net eq \"NULL\"}} {{ error \"splice: no net {name}\" }}\n")
            # A released net's old wires give way to the scratch route's.
            out.write("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire]; incr released }\n")
            if not elements:
                # A net with one connection has nothing to join.
                if name not in single:
                    out.write("lappend unrouted [$net getName]\n")
                continue
            out.write("set wire [odb::dbWire_create $net]\nset enc [odb::dbWireEncoder]\n$enc begin $wire\n")
            for layer, taper, items in elements:
                out.write(f"$enc newPath [$tech findLayer {layer}] ROUTED\n")
                if taper:
                    raise SystemExit(f"patch_def: TAPER on changed net {name} is not handled")
                for item in items:
                    if item[0] == "pt":
                        if item[3] is None:
                            out.write(f"$enc addPoint {item[1]} {item[2]}\n")
                        else:
                            out.write(f"$enc addPoint {item[1]} {item[2]} {item[3]}\n")
                    elif item[0] == "via":
                        out.write(f"set via [$tech findVia {item[1]}]\n")
                        out.write(f"if {{$via eq \"NULL\"}} {{ set via [$block findVia {item[1]}]; "
                                  f"$enc addVia $via }} else {{ $enc addTechVia $via }}\n")
                    else:
                        out.write(f"$enc addRect {item[1]} {item[2]} {item[3]} {item[4]}\n")
            out.write("$enc end\nincr spliced\n")
    print(f"patch_def: splice script for {len(wanted)} nets, {sum(1 for n in wanted if routed[n])} routed")


def near_nets(full_def, windows, skip):
    """Routed nets of FULL.def, other than those in skip, with a wire or via on a window's layer within
    the window (windows are (layer, x1, y1, x2, y2) in DEF units; segments are taken with 50 nm of
    extension, more than every layer's half width)."""
    lines = open(full_def).read().split("\n")
    start, end = read_section(lines, "NETS")
    found = []
    for statement in split_nets(lines, start, end):
        name = net_name(statement)
        if name in skip:
            continue
        hit = False
        for layer, _taper, items in parse_net(statement)[1]:
            layers = {layer}
            for item in items:
                if item[0] == "via":
                    # VIA12 joins M1 and M2, VIA23 M2 and M3, and so on.
                    digits = re.match(r"VIA(\d)(\d)", item[1])
                    if digits:
                        layers |= {f"M{digits.group(1)}", f"M{digits.group(2)}"}
            points = [item for item in items if item[0] == "pt"]
            xs = [item[1] for item in points]
            ys = [item[2] for item in points]
            x1, y1, x2, y2 = min(xs) - 50, min(ys) - 50, max(xs) + 50, max(ys) + 50
            for wlayer, wx1, wy1, wx2, wy2 in windows:
                if wlayer in layers and x1 <= wx2 and wx1 <= x2 and y1 <= wy2 and wy1 <= y2:
                    hit = True
            if hit:
                break
        if hit:
            found.append(name)
    return found


def walls(full_def, nets_file, margin):
    """The held nets beside the routing blockages join the routed nets. In the scratch route of revision 3's
    base outline a wire end within the end-of-line spacing of the notch's blockage stayed a marker in five
    rounds running, each time on another net that the held wires along the wall had pushed there (route-8).
    The route of the whole block left none there, since it could move those wires."""
    lines = open(full_def).read().split("\n")
    windows = []
    for layer, rects in routing_blockages(lines).items():
        if layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
            windows += [(layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in rects]
    wanted = [line.strip() for line in open(nets_file) if line.strip()]
    # Clock nets stay held: their wires keep the tree's non-default rule and tapers, which the splice does
    # not take (clknet_0_clk_core_regs stopped it, route-8), and the port registers' spread stays with them.
    start, end = read_section(lines, "NETS")
    keep = set(wanted)
    for statement in split_nets(lines, start, end):
        header = parse_net(statement)[0]
        if "+ USE CLOCK" in header or "NONDEFAULTRULE" in header:
            keep.add(net_name(statement))
    found = near_nets(full_def, windows, keep) if windows else []
    with open(nets_file, "w") as stream:
        stream.write("\n".join(wanted + found) + "\n")
    print(f"patch_def: {len(found)} held nets within {margin} of {len(windows)} routing blockages released")
    return 0


def markers(report, nets_file, full_def):
    """Read the scratch route's marker report. With no marker, return 0. Otherwise add every net named in a
    marker that is not yet routed in the scratch database (a held net) to NETS.txt, so that the next round
    routes it again as well, and return 2. A marker between two routed nets releases the held nets with
    wires on its layer within 0.3 um of it, and one between a routed net and obstructions those within 1 um
    on its layer and the layers next to it, and widens that net's guides for the next round (NETS.txt.widen).
    With no net to release and none to widen the next round would repeat this one, and the command stops
    with an error."""
    text = open(report).read()
    blocks = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.count("violation type:") != len(blocks):
        raise SystemExit(f"patch_def: unparsed marker in {report}")
    if not blocks:
        print("patch_def: no marker")
        return 0
    wanted = [line.strip() for line in open(nets_file) if line.strip()]
    wanted_set = set(wanted)
    added = []
    windows = []
    widened = []
    for kind, sources, box in blocks:
        print(f"patch_def: marker {kind.strip()}: {sources.strip()} at {box.strip()}")
        held = []
        for source in sources.split():
            if source.startswith("net:"):
                name = source[len("net:"):]
                if name not in wanted_set and name not in ("VDD", "VSS"):
                    held.append(name)
        for name in held:
            if name not in wanted_set:
                wanted_set.add(name)
                added.append(name)
        if not held:
            # A marker between routed nets, or with obstructions only: held nets near it give way instead.
            match = re.match(r"\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)",
                             box.strip())
            if not match:
                raise SystemExit(f"patch_def: unparsed marker box: {box.strip()}")
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups()[:4])
            layer = match.group(5)
            if sources.count("net:") > 1:
                # Between two routed nets: the held nets beside them on the marker's layer.
                windows.append((layer, x1 - 300, y1 - 300, x2 + 300, y2 + 300))
            else:
                # Between one routed net and obstructions (a macro's edge, patch-7): the held nets within
                # 1 um on the marker's layer and the layers next to it, so that the net can take another
                # way there, and the net's guides grow by a cell a side in the next round (widen).
                for source in sources.split():
                    if source.startswith("net:"):
                        widened.append(source[len("net:"):])
                number = int(layer[1:]) if re.fullmatch(r"M\d", layer) else None
                near = [layer] if number is None else [f"M{n}" for n in (number - 1, number, number + 1) if 1 <= n <= 9]
                for name in near:
                    windows.append((name, x1 - 1000, y1 - 1000, x2 + 1000, y2 + 1000))
    if windows:
        for name in near_nets(full_def, windows, wanted_set):
            wanted_set.add(name)
            added.append(name)
    if not added and not widened:
        raise SystemExit(f"patch_def: {len(blocks)} markers and no held net among or near them")
    with open(nets_file, "w") as stream:
        stream.write("\n".join(wanted + added) + "\n")
    if widened:
        with open(nets_file + ".widen", "a") as stream:
            stream.write("\n".join(widened) + "\n")
        print(f"patch_def: guides of {' '.join(widened)} widened for the next round")
    print(f"patch_def: {len(blocks)} markers, {len(added)} held nets released: {' '.join(added)}")
    return 2


def merge(base_def, routed_def, round_file, out_def):
    """Replace the statements of the round's nets in BASE.def by their statements in ROUTED.def."""
    wanted = [line.strip() for line in open(round_file) if line.strip()]
    wanted_set = set(wanted)
    routed_lines = open(routed_def).read().split("\n")
    start, end = read_section(routed_lines, "NETS")
    routed = {}
    for statement in split_nets(routed_lines, start, end):
        name = net_name(statement)
        if name in wanted_set:
            # Read once, so that a statement that the parser does not know stops here.
            parse_net(statement)
            routed[name] = statement
    missing = wanted_set - set(routed)
    if missing:
        raise SystemExit(f"patch_def: {len(missing)} nets of the round not in the routed DEF, e.g. {sorted(missing)[0]}")
    lines = open(base_def).read().split("\n")
    start, end = read_section(lines, "NETS")
    statements = split_nets(lines, start, end)
    out = lines[:start + 1]
    replaced = 0
    for statement in statements:
        name = net_name(statement)
        if name in routed:
            statement = routed[name]
            replaced += 1
        out.extend(statement)
    out.extend(lines[end:])
    if replaced != len(wanted_set):
        raise SystemExit(f"patch_def: {replaced} of {len(wanted_set)} nets of the round in the base DEF")
    with open(out_def, "w") as stream:
        stream.write("\n".join(out))
    print(f"patch_def: {replaced} nets of the round merged with their routed wires")
    return 0


def next_round(report, round_file, base_def, all_file):
    """The nets of the next round: those of this round that a marker names, and the held nets that a marker
    releases (see markers). ROUND.txt is rewritten with them, and ALL.txt takes the new ones."""
    current = [line.strip() for line in open(round_file) if line.strip()]
    current_set = set(current)
    text = open(report).read()
    blocks = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.count("violation type:") != len(blocks):
        raise SystemExit(f"patch_def: unparsed marker in {report}")
    if not blocks:
        print("patch_def: no marker")
        return 0
    scratch_round = round_file + ".markers"
    with open(scratch_round, "w") as stream:
        stream.write("\n".join(current) + "\n")
    status = markers(report, scratch_round, base_def)
    if status != 2:
        raise SystemExit(f"patch_def: marker step returned {status}")
    released = [line.strip() for line in open(scratch_round) if line.strip()][len(current):]
    named = []
    for _kind, sources, _box in blocks:
        for source in sources.split():
            if source.startswith("net:") and source[len("net:"):] in current_set:
                named.append(source[len("net:"):])
    # The guides that the marker step widened belong to nets of this round, which take them into the next.
    widened = []
    if os.path.exists(scratch_round + ".widen"):
        widened = [line.strip() for line in open(scratch_round + ".widen") if line.strip()]
        with open(round_file + ".widen", "a") as stream:
            stream.write("\n".join(widened) + "\n")
        os.remove(scratch_round + ".widen")
    os.remove(scratch_round)
    next_nets = list(dict.fromkeys(named + widened + released))
    with open(round_file, "w") as stream:
        stream.write("\n".join(next_nets) + "\n")
    all_nets = [line.strip() for line in open(all_file) if line.strip()]
    all_set = set(all_nets)
    added = [name for name in next_nets if name not in all_set]
    with open(all_file, "w") as stream:
        stream.write("\n".join(all_nets + added) + "\n")
    print(f"patch_def: next round routes {len(next_nets)} nets ({len(released)} held nets released), "
          f"{len(added)} of them new to the splice")
    return 2


# Corner-to-corner spacing (nm) of the kit's LEF58_CORNERSPACING rules. M4 was added after signoff-strip-5
# found one pair 26 nm apart there (patch_net22702 against the held net _085107_, 40 nm required).
CORNER_LAYERS = {"M1": 20, "M2": 20, "M3": 20, "M4": 40}


def via_shapes(tech_lef, def_lines):
    """Metal rectangles of every via by name and layer, in DEF units (1000 a micron): the technology
    LEF's vias and the DEF's VIAS section (RECT form)."""
    vias = {}
    name = layer = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["VIA"] and len(fields) >= 2:
            name, layer = fields[1], None
            vias[name] = []
        elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
            name = None
        elif name and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif name and layer and fields[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in fields[1:5])
            vias[name].append((layer, x1, y1, x2, y2))
    if not any(line.startswith("VIAS ") for line in def_lines):
        return vias
    start, end = read_section(def_lines, "VIAS")
    for line in def_lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)\s+(.*)", line)
        if not match:
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        vias[match.group(1)] = [(r[0],) + tuple(int(v) for v in r[1:]) for r in rects]
    return vias


def net_rects(elements, widths, vias, layers, name):
    """The metal rectangles of a net's regular wiring on the given layers."""
    rects = []
    for layer, _taper, items in elements:
        width = widths.get(layer)
        half = None if width is None else width // 2
        previous = None
        for item in items:
            if item[0] == "pt":
                if previous is not None and layer in layers:
                    if half is None:
                        raise SystemExit(f"patch_def: no width for layer {layer} on net {name}")
                    x1, y1, e1 = previous[1], previous[2], half if previous[3] is None else previous[3]
                    x2, y2, e2 = item[1], item[2], half if item[3] is None else item[3]
                    if y1 == y2:
                        lo, hi = (x1, e1), (x2, e2)
                        if x1 > x2:
                            lo, hi = hi, lo
                        rects.append((layer, lo[0] - lo[1], y1 - half, hi[0] + hi[1], y1 + half))
                    elif x1 == x2:
                        lo, hi = (y1, e1), (y2, e2)
                        if y1 > y2:
                            lo, hi = hi, lo
                        rects.append((layer, x1 - half, lo[0] - lo[1], x1 + half, hi[0] + hi[1]))
                    else:
                        raise SystemExit(f"patch_def: diagonal segment on net {name}")
                previous = item
            elif item[0] == "via":
                if item[1] not in vias:
                    raise SystemExit(f"patch_def: unknown via {item[1]} on net {name}")
                for vlayer, x1, y1, x2, y2 in vias[item[1]]:
                    if vlayer in layers:
                        rects.append((vlayer, previous[1] + x1, previous[2] + y1, previous[1] + x2, previous[2] + y2))
            else:
                if layer in layers:
                    _, dx1, dy1, dx2, dy2 = item
                    rects.append((layer, previous[1] + dx1, previous[2] + dy1, previous[1] + dx2, previous[2] + dy2))
    return rects


# Spacing rules of the kit's technology LEF for M1 to M4 that a stretched wire end must keep: the
# corner-to-corner spacing (LEF58_CORNERSPACING), the minimum spacing (the layer's width on these layers),
# and the end-of-line rule, taken here as: nothing of another net within EOL_AHEAD ahead of the new end and
# 12.5 nm to its sides. M1 to M3 have ENDOFLINE 25 WITHIN 12.5 ENDTOEND 31 with EOLKEEPOUT 31 ahead; M4 has
# ENDTOEND 40 with EOLKEEPOUT 48 ahead.
EOL_AHEAD_BY_LAYER = {"M1": 31, "M2": 31, "M3": 31, "M4": 48}
EOL_SIDE = 13
MAX_STRETCH = 24
OVERLAP = 4


def layer_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) >= 2:
            layer = fields[1]
        elif layer and fields[:1] == ["DIRECTION"]:
            directions[layer] = fields[1].rstrip(";")
        elif fields[:1] == ["END"]:
            layer = None
    for name in CORNER_LAYERS:
        if directions.get(name) not in ("HORIZONTAL", "VERTICAL"):
            raise SystemExit(f"patch_def: no routing direction for {name} in {tech_lef}")
    return directions


def rect_gap(a, b):
    """(dx, dy) between two rectangles (x1, y1, x2, y2): negative where they overlap in that axis."""
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def corner_pair(a, b, limit):
    dx, dy = rect_gap(a, b)
    return dx >= 0 and dy >= 0 and (dx, dy) != (0, 0) and dx * dx + dy * dy < limit * limit


def covered(rects, px2, py2):
    """Whether a point given in doubled units lies strictly inside one of the rectangles."""
    return any(2 * r[0] < px2 < 2 * r[2] and 2 * r[1] < py2 < 2 * r[3] for r in rects)


def convex_corner(rects, a, b):
    """Whether the corner of rectangle a that faces b is a convex corner of the union of rects."""
    sx = 1 if b[0] >= a[2] else -1
    sy = 1 if b[1] >= a[3] else -1
    cx = a[2] if sx > 0 else a[0]
    cy = a[3] if sy > 0 else a[1]
    return not (covered(rects, 2 * cx + sx, 2 * cy - sy) or covered(rects, 2 * cx - sx, 2 * cy + sy)
                or covered(rects, 2 * cx + sx, 2 * cy + sy))


def stretch_ok(layer, new, net, along, grid_rects, by_net, limit, spacing):
    """Whether a stretched rectangle keeps corner, edge and end-of-line spacing to every other net. A
    corner counts only where both facing corners are convex corners of their nets' shapes."""
    x1, y1, x2, y2 = new
    EOL_AHEAD = EOL_AHEAD_BY_LAYER[layer]
    own = by_net.get((net, layer), []) + [new]
    for other, rect in grid_rects(layer, x1 - 60, y1 - 60, x2 + 60, y2 + 60):
        if other == net:
            continue
        dx, dy = rect_gap(new, rect)
        if dx < 0 and dy < 0:
            return False
        if dx >= 0 and dy >= 0:
            # The router measures corner spacing in x and in y apart, so a stretch is refused when both
            # fall short: an end stretched to 14 nm by 18 nm of another net's corner (22.8 nm apart) was a
            # marker at the corner stage of route-9.
            if (max(dx, dy) < limit and convex_corner(own, new, rect)
                    and convex_corner(by_net[(other, layer)], rect, new)):
                return False
        elif max(dx, dy) < spacing:
            return False
        # End-of-line: the new end's window ahead along the track.
        if along == "V":
            if rect[0] < x2 + EOL_SIDE and rect[2] > x1 - EOL_SIDE and rect[1] < y2 + EOL_AHEAD and rect[3] > y1 - EOL_AHEAD:
                return False
        else:
            if rect[1] < y2 + EOL_SIDE and rect[3] > y1 - EOL_SIDE and rect[0] < x2 + EOL_AHEAD and rect[2] > x1 - EOL_AHEAD:
                return False
    return True


def cornerfix(spliced_def, nets_file, tech_lef, widths_file, out_tcl, report_file):
    """The scratch route keeps the router's 18 nm spacing to the held nets' special wires but not the
    corner-to-corner spacing of M1 to M4 (20 nm on M1 to M3, 40 on M4), which the router checks between
    regular nets only (patch-7, signoff-8: 40 pairs on M1 to M3, all 18 to 20 nm apart, mostly 18 nm
    across the track and 0 to 8 nm along it; patch-11, signoff-strip-5: one pair on M4, 24 nm across and
    11 nm along). Each such pair of facing convex corners is mended by stretching the end of one of the two
    rectangles along its track, past the other's end by OVERLAP, so that the two wires run side by side
    at the layer's minimum spacing (18 nm on M1 to M3, 24 on M4), which the rules allow, and no corner
    faces the other. The stretch is
    kept only if it comes no closer than the rules to any other net (stretch_ok); the routed net's end is
    tried first, then the other's."""
    widths = {}
    for line in open(widths_file):
        if line.strip():
            layer, width = line.strip().split("=")
            widths[layer] = int(width)
    directions = layer_directions(tech_lef)
    lines = open(spliced_def).read().split("\n")
    vias = via_shapes(tech_lef, lines)
    wanted = [line.strip() for line in open(nets_file) if line.strip()]
    wanted_set = set(wanted)
    start, end = read_section(lines, "NETS")
    grid = 1000
    buckets = {}
    by_net = {}
    taper_nets = set()
    for statement in split_nets(lines, start, end):
        name = net_name(statement)
        elements = parse_net(statement)[1]
        if not elements:
            continue
        if any(taper for _layer, taper, _items in elements):
            taper_nets.add(name)
        for layer, x1, y1, x2, y2 in net_rects(elements, widths, vias, CORNER_LAYERS, name):
            rect = (x1, y1, x2, y2)
            by_net.setdefault((name, layer), []).append(rect)
            for gx in range(x1 // grid, x2 // grid + 1):
                for gy in range(y1 // grid, y2 // grid + 1):
                    buckets.setdefault((layer, gx, gy), []).append((name, rect))
    if not by_net:
        raise SystemExit(f"patch_def: no wires on M1 to M4 in {spliced_def}")

    def grid_rects(layer, x1, y1, x2, y2):
        seen = set()
        for gx in range(x1 // grid, x2 // grid + 1):
            for gy in range(y1 // grid, y2 // grid + 1):
                for item in buckets.get((layer, gx, gy), ()):
                    if item not in seen:
                        seen.add(item)
                        yield item

    pairs = {}
    for (name, layer), rects in by_net.items():
        if name not in wanted_set:
            continue
        limit = CORNER_LAYERS[layer]
        for a in rects:
            for other, b in grid_rects(layer, a[0] - limit, a[1] - limit, a[2] + limit, a[3] + limit):
                if other == name or not corner_pair(a, b, limit):
                    continue
                if not convex_corner(rects, a, b) or not convex_corner(by_net[(other, layer)], b, a):
                    continue
                key = (layer,) + tuple(sorted([(name, a), (other, b)]))
                pairs[key] = None
    fixes = []
    unmended = []
    report = []
    for key in sorted(pairs):
        layer, (net1, r1), (net2, r2) = key
        along = "V" if directions[layer] == "VERTICAL" else "H"
        order = [(net1, r1, net2, r2), (net2, r2, net1, r1)]
        order.sort(key=lambda item: item[0] not in wanted_set)
        done = None
        for net, a, other, b in order:
            if net in taper_nets:
                continue
            x1, y1, x2, y2 = a
            if along == "V":
                new = (x1, y1, x2, b[1] + OVERLAP) if b[1] >= a[3] else (x1, b[3] - OVERLAP, x2, y2)
                stretch = (new[3] - new[1]) - (y2 - y1)
            else:
                new = (x1, y1, b[0] + OVERLAP, y2) if b[0] >= a[2] else (b[2] - OVERLAP, y1, x2, y2)
                stretch = (new[2] - new[0]) - (x2 - x1)
            if stretch <= 0 or stretch > MAX_STRETCH:
                continue
            if stretch_ok(layer, new, net, along, grid_rects, by_net, CORNER_LAYERS[layer], widths[layer]):
                done = (net, new)
                break
        dx, dy = rect_gap(r1, r2)
        text = f"{layer} {net1} {net2} at ({r1[0]}, {r1[1]}, {r1[2]}, {r1[3]}) ({r2[0]}, {r2[1]}, {r2[2]}, {r2[3]}) gap {dx} {dy}"
        if done is None:
            unmended.append(key)
            report.append(f"UNMENDED {text}")
            continue
        net, new = done
        fixes.append((net, layer, new))
        # The new rectangle joins the net's shapes, so that later pairs see it.
        by_net.setdefault((net, layer), []).append(new)
        for gx in range(new[0] // grid, new[2] // grid + 1):
            for gy in range(new[1] // grid, new[3] // grid + 1):
                buckets.setdefault((layer, gx, gy), []).append((net, new))
        report.append(f"MENDED {text} by {net} to ({new[0]}, {new[1]}, {new[2]}, {new[3]})")
    with open(report_file, "w") as out:
        out.write("# Generated by flow/scripts/patch_def.py cornerfix: corner pairs of the spliced database.\n")
        out.write("\n".join(report) + ("\n" if report else ""))
    with open(out_tcl, "w") as out:
        out.write("# Generated by flow/scripts/patch_def.py cornerfix from the spliced database's DEF: do not edit.\n")
        out.write("set tech [ord::get_db_tech]\nset block [ord::get_db_block]\nset stretched 0\nset boxes {}\n")
        for net, layer, (x1, y1, x2, y2) in fixes:
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            out.write(f"set net [$block findNet {tcl_quote(net)}]\n")
            out.write(f"if {{$net eq \"NULL\" || [$net getWire] eq \"NULL\"}} {{ error \"cornerfix: no wire on net {net}\" }}\n")
            out.write("set enc [odb::dbWireEncoder]\n$enc append [$net getWire]\n")
            out.write(f"$enc newPath [$tech findLayer {layer}] ROUTED\n$enc addPoint {cx} {cy}\n")
            out.write(f"$enc addRect {x1 - cx} {y1 - cy} {x2 - cx} {y2 - cy}\n$enc end\nincr stretched\n")
        for key in sorted(pairs):
            layer, (_n1, r1), (_n2, r2) = key
            out.write(f"lappend boxes [list {min(r1[0], r2[0]) - 300} {min(r1[1], r2[1]) - 300} "
                      f"{max(r1[2], r2[2]) + 300} {max(r1[3], r2[3]) + 300}]\n")
    print(f"patch_def: {len(pairs)} corner pairs on M1 to M4, {len(fixes)} mended, {len(unmended)} unmended")
    return 0


def main(argv):
    if len(argv) == 8 and argv[1] == "scratch":
        widths = {}
        for line in open(argv[7]):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+)=(\d+)", line.strip())
            if not match:
                raise SystemExit(f"patch_def: unparsed width line: {line.strip()}")
            widths[match.group(1)] = int(match.group(2))
        if not widths:
            raise SystemExit("patch_def: no layer widths")
        scratch(argv[2], argv[3], argv[4], argv[5], argv[6], widths)
    elif len(argv) in (4, 5) and argv[1] == "markers":
        # FULL.def defaults to the patch stage's DEF beside NETS.txt.
        full_def = argv[4] if len(argv) == 5 else os.path.join(os.path.dirname(argv[3]), "5_6_patch_placed.def")
        sys.exit(markers(argv[2], argv[3], full_def))
    elif len(argv) == 6 and argv[1] == "merge":
        sys.exit(merge(*argv[2:6]))
    elif len(argv) == 6 and argv[1] == "next":
        sys.exit(next_round(*argv[2:6]))
    elif len(argv) == 5 and argv[1] == "walls":
        sys.exit(walls(argv[2], argv[3], int(argv[4])))
    elif len(argv) == 8 and argv[1] == "cornerfix":
        sys.exit(cornerfix(*argv[2:8]))
    elif len(argv) == 5 and argv[1] == "splice":
        splice(argv[2], argv[3], argv[4])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
