#!/usr/bin/env python3
# Flops that a reset synchronizer's output or a reset input reaches without resetting them
#
# The synchronized resets fall between clock edges, so a flop that reads one as
# data, rather than being cleared by it, can take the fall at a different edge
# from its neighbours. We follow each reset net through combinational cells of
# the flattened RTL (Yosys JSON) to every flop, and accept a flop only if the
# reset drives its reset pin, or if the reset held low alone sets its enable
# and makes its next state a constant. The first stage of a two-stage
# synchronizer may read only its second stage.
import json, sys, collections, re
sys.setrecursionlimit(1000000)
d = json.load(open(sys.argv[1]))
m = d["modules"]["pru"]
cells = m["cells"]; nets = m["netnames"]
FF = ("$dff","$dffe","$sdff","$sdffe","$sdffce","$adff","$adffe","$dffsr","$dffsre","$aldff","$aldffe","$dlatch","$adlatch")
loads = collections.defaultdict(list); driver = {}
for cn, c in cells.items():
    for p, bits in c["connections"].items():
        dirn = c.get("port_directions", {}).get(p)
        for i, b in enumerate(bits):
            if not isinstance(b, int): continue
            if dirn == "input": loads[b].append((cn, p))
            elif dirn == "output": driver[b] = (cn, p, i)
bitname = {}
for n, v in nets.items():
    for i, b in enumerate(v["bits"]):
        if isinstance(b, int) and (b not in bitname or not n.startswith("$")):
            bitname[b] = n if len(v["bits"]) == 1 else f"{n}[{i}]"

def evaluate(forced):
    memo = {}
    def bit(b):
        if b == "0": return 0
        if b == "1": return 1
        if not isinstance(b, int): return None
        if b in forced: return forced[b]
        if b in memo: return memo[b]
        memo[b] = None
        if b not in driver: return None
        cn, p, i = driver[b]
        out = cell(cn)
        for (pp, ii), v in out.items():
            if isinstance(cells[cn]["connections"][pp][ii], int):
                memo[cells[cn]["connections"][pp][ii]] = v
        return memo.get(b)
    def vec(c, p):
        return [bit(x) for x in c["connections"].get(p, [])]
    def ext(v, w, signed):
        if len(v) >= w: return v[:w]
        fill = v[-1] if (signed and v) else 0
        return v + [fill] * (w - len(v))
    def num(v):
        if any(x is None for x in v): return None
        return sum(x << k for k, x in enumerate(v))
    def cell(cn):
        c = cells[cn]; t = c["type"]; par = c.get("parameters", {})
        Y = c["connections"].get("Y", [])
        w = len(Y); res = [None] * w
        pi = lambda k: int(par[k], 2) if isinstance(par.get(k), str) else int(par.get(k, 0))
        if t in FF or not t.startswith("$") or t.startswith("$mem"):
            return {}
        sa = pi("A_SIGNED") if "A_SIGNED" in par else 0
        sb = pi("B_SIGNED") if "B_SIGNED" in par else 0
        if t in ("$not",):
            a = ext(vec(c, "A"), w, sa); res = [None if x is None else 1 - x for x in a]
        elif t in ("$and", "$or", "$xor", "$xnor"):
            a = ext(vec(c, "A"), w, sa); bb = ext(vec(c, "B"), w, sb)
            for k in range(w):
                x, y = a[k], bb[k]
                if t == "$and": res[k] = 0 if (x == 0 or y == 0) else (1 if x == 1 and y == 1 else None)
                elif t == "$or": res[k] = 1 if (x == 1 or y == 1) else (0 if x == 0 and y == 0 else None)
                else:
                    res[k] = None if x is None or y is None else ((x ^ y) if t == "$xor" else 1 - (x ^ y))
        elif t in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not", "$reduce_xor", "$reduce_xnor"):
            a = vec(c, "A")
            if t == "$reduce_and": r = 0 if 0 in a else (1 if all(x == 1 for x in a) else None)
            elif t in ("$reduce_or", "$reduce_bool"): r = 1 if 1 in a else (0 if all(x == 0 for x in a) else None)
            elif t == "$logic_not": r = 0 if 1 in a else (1 if all(x == 0 for x in a) else None)
            else:
                r = None if None in a else sum(a) % 2
                if t == "$reduce_xnor" and r is not None: r = 1 - r
            res = [r] + [0] * (w - 1)
        elif t in ("$logic_and", "$logic_or"):
            a = vec(c, "A"); bb = vec(c, "B")
            ta = 1 if 1 in a else (0 if all(x == 0 for x in a) else None)
            tb = 1 if 1 in bb else (0 if all(x == 0 for x in bb) else None)
            if t == "$logic_and": r = 0 if (ta == 0 or tb == 0) else (1 if ta == 1 and tb == 1 else None)
            else: r = 1 if (ta == 1 or tb == 1) else (0 if ta == 0 and tb == 0 else None)
            res = [r] + [0] * (w - 1)
        elif t in ("$eq", "$ne", "$eqx", "$nex"):
            a = vec(c, "A"); bb = vec(c, "B"); n = max(len(a), len(bb))
            a = ext(a, n, sa); bb = ext(bb, n, sb)
            if any(x is not None and y is not None and x != y for x, y in zip(a, bb)): r = 0
            elif all(x is not None and y is not None for x, y in zip(a, bb)): r = 1
            else: r = None
            if t in ("$ne", "$nex") and r is not None: r = 1 - r
            res = [r] + [0] * (w - 1)
        elif t == "$mux":
            s = bit(c["connections"]["S"][0]); a = vec(c, "A"); bb = vec(c, "B")
            res = a if s == 0 else bb if s == 1 else [x if x == y else None for x, y in zip(a, bb)]
        elif t == "$pmux":
            a = vec(c, "A"); bb = vec(c, "B"); s = vec(c, "S")
            if all(x == 0 for x in s): res = a
            else:
                ones = [k for k, x in enumerate(s) if x == 1]
                if len(ones) == 1 and all(x is not None for x in s): res = bb[ones[0] * w:(ones[0] + 1) * w]
                else: res = [None] * w
        elif t in ("$add", "$sub", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshr", "$shift", "$shiftx", "$mul", "$neg", "$pos", "$bmux", "$demux"):
            a = vec(c, "A"); bb = vec(c, "B"); na = num(a); nb = num(bb)
            if t == "$pos" and na is not None: res = ext(a, w, sa)
            elif na is not None and (nb is not None or t in ("$neg",)):
                v = {"$add": na + (nb or 0), "$sub": na - (nb or 0), "$lt": int(na < nb), "$le": int(na <= nb),
                     "$gt": int(na > nb), "$ge": int(na >= nb), "$shl": na << (nb or 0), "$shr": na >> (nb or 0),
                     "$mul": na * (nb or 0), "$neg": -na}.get(t)
                if v is not None:
                    res = [(v >> k) & 1 for k in range(w)]
        out = {}
        for k in range(w): out[("Y", k)] = res[k] if k < len(res) else None
        return out
    return bit

sources = {}
for n, v in nets.items():
    if re.search(r"(^|\.)rst_n_out$", n) or n in ("core_rst_n", "reg_rst_n") or re.match(r"rx_rst_n\d$", n):
        sources[n] = v["bits"]
    if re.search(r"\.stage1$", n):
        sources[n] = v["bits"]
bad = 0
for s, bits in sorted(sources.items()):
    seen = set(b for b in bits if isinstance(b, int)); work = list(seen)
    reached = collections.defaultdict(set)
    while work:
        b = work.pop()
        for cn, p in loads[b]:
            c = cells[cn]
            if c["type"] in FF or c["type"].startswith("$mem") or not c["type"].startswith("$"):
                reached[cn].add(p); continue
            for op, obits in c["connections"].items():
                if c["port_directions"].get(op) == "output":
                    for ob in obits:
                        if isinstance(ob, int) and ob not in seen:
                            seen.add(ob); work.append(ob)
    bitval = evaluate({b: 0 for b in bits if isinstance(b, int)})
    stage1 = s.endswith(".stage1")
    counts = collections.Counter(); odd = collections.Counter()
    for cn, ports in reached.items():
        c = cells[cn]; q = c["connections"].get("Q", [None])[0]
        name = bitname.get(q, cn) if isinstance(q, int) else cn
        if stage1 and c["type"] == "$dff" and re.search(r"\.stage2(\[\d+\])?$", name):
            counts["synchronizer"] += 1; continue
        if not stage1 and c["type"] == "$dff" and re.search(r"\.stage1(\[\d+\])?$", name):
            counts["synchronizer"] += 1; continue
        if ports & {"SRST", "ARST"}:
            counts["reset"] += 1; continue
        if c["type"] in FF:
            en = [bitval(x) for x in c["connections"].get("EN", [])]
            dv = [bitval(x) for x in c["connections"]["D"]]
            enpol = int(c["parameters"].get("EN_POLARITY", "1"), 2) if "EN" in c["connections"] else 1
            if all(x == enpol for x in en) and all(x is not None for x in dv):
                counts["reset"] += 1; continue
        odd[re.sub(r"\[\d+\]", "[]", name) + " " + c["type"] + " " + ",".join(sorted(ports))] += 1
    if not stage1 or odd:
        print(f"RESET LOADS {s}: " + ", ".join(f"{v} {k}" for k, v in sorted(counts.items())))
    for k, v in sorted(odd.items()):
        bad += 1
        print(f"  NOT RESET BY IT x{v}: {k}")
if not sources or not any(re.search(r"rst_n_out$", n) for n in sources):
    print("RESET LOADS FAIL no reset synchronizer output found")
    sys.exit(1)
print(f"RESET LOADS {'FAIL' if bad else 'PASS'} {len(sources)} nets followed, {bad} kinds of flop not reset by them")
sys.exit(1 if bad else 0)
