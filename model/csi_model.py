#!/usr/bin/env python3
# ==========================================================================
# csi_model.py  Bit-exact reference model of Tortona-CSI
# ==========================================================================

import argparse
import math
import os
import sys
from itertools import product

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

W16 = [
    (1024, 0), (946, 392), (724, 724), (392, 946),
    (0, 1024), (-392, 946), (-724, 724), (-946, 392),
    (-1024, 0), (-946, -392), (-724, -724), (-392, -946),
    (0, -1024), (392, -946), (724, -724), (946, -392),
]

LF = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]


def _fd_table():
    table = []
    for n3 in range(1, 14):
        for m in range(n3):
            angle = 2.0 * math.pi * m / n3
            table.append((round(1024 * math.cos(angle)), round(1024 * math.sin(angle))))
    return table


FD_TABLE = _fd_table()


def fd_phasor(n3, m):
    return FD_TABLE[n3 * (n3 - 1) // 2 + m]


# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

ADDR_CONFIG = 0x00
ADDR_SCRATCH = 0x01
ADDR_ERRORS = 0x04
ADDR_DROPS = 0x05
ADDR_REPORTS = 0x06
ADDR_ID = 0x07

# NP 4, N3 13, L 4, rank 2, Mv 4
CONFIG_RESET = 0x000003F7
CONFIG_MASK = 0x3FF
BLOCK_ID = 0x7C510001

TYPE_CHANNEL = 1
TYPE_WRITE = 2
TYPE_READ = 3


class Config:
    def __init__(self, value):
        self.value = value & CONFIG_MASK
        self.np = (value & 3) + 1
        self.n3 = (value >> 2) & 15
        self.l4 = (value >> 6) & 1
        self.rank2 = (value >> 7) & 1
        self.mv = ((value >> 8) & 3) + 1
        self.L = 4 if self.l4 else 2
        self.rank = 2 if self.rank2 else 1

    def valid(self):
        return 1 <= self.n3 <= 13 and self.mv <= self.n3


def config_value(np_, n3, L, rank, mv):
    return (np_ - 1) | (n3 << 2) | ((L == 4) << 6) | ((rank == 2) << 7) | ((mv - 1) << 8)


# --------------------------------------------------------------------------
# Common operations
# --------------------------------------------------------------------------

class WidthError(Exception):
    pass


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError("%s = %d does not fit %d bits" % (what, value, bits))
    return value


def check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise WidthError("%s = %d does not fit %d bits unsigned" % (what, value, bits))
    return value


def mulc(a, w):
    return (a[0] * w[0] + a[1] * w[1], a[1] * w[0] - a[0] * w[1])


def norm(u):
    mx = max(max(abs(i), abs(q)) for i, q in u)
    if mx == 0:
        return list(u)
    e = mx.bit_length() - 1
    # A negative largest part can come out as -16384, one past 16383.
    if e >= 13:
        out = [(i >> (e - 13), q >> (e - 13)) for i, q in u]
    else:
        out = [(i << (13 - e), q << (13 - e)) for i, q in u]
    for i, q in out:
        check_signed(i, 16, "norm I")
        check_signed(q, 16, "norm Q")
    return out


def psk16(x):
    best = 0
    best_score = None
    for k, (c, s) in enumerate(W16):
        score = x[0] * c + x[1] * s
        if best_score is None or score > best_score:
            best, best_score = k, score
    return best


def ampcode(p, pmax):
    code = 0
    for j in range(8):
        if p << j <= pmax:
            code = j
    return code


def logcap(x):
    e = x.bit_length() - 1
    m = ((x << 4) >> e) & 15
    return 16 * e + LF[m]


# --------------------------------------------------------------------------
# Grid projection and beam selection
# --------------------------------------------------------------------------

def port_phase(b, p):
    b1, b2 = b // 8, b % 8
    return W16[(b1 * (p % 4) + 2 * b2 * ((p // 4) % 2)) % 16]


def grid(h, n3):
    """h[p][a][f] -> y[b][pol][a][f], P[b][pol], E[b]"""
    y = []
    power = []
    metric = []
    for b in range(128):
        phases = [port_phase(b, p) for p in range(16)]
        y_beam = []
        p_beam = []
        for pol in range(2):
            ports = range(8 * pol, 8 * pol + 8)
            y_pol = []
            total = 0
            for a in range(4):
                y_ant = []
                for f in range(n3):
                    acc_i = acc_q = 0
                    for p in ports:
                        re, im = mulc(h[p][a][f], phases[p])
                        acc_i += re
                        acc_q += im
                    yi = check_signed(acc_i >> 14, 16, "y I")
                    yq = check_signed(acc_q >> 14, 16, "y Q")
                    y_ant.append((yi, yq))
                    total += yi * yi + yq * yq
                y_pol.append(y_ant)
            y_beam.append(y_pol)
            p_beam.append(check_unsigned(total >> 4, 32, "P"))
        y.append(y_beam)
        power.append(p_beam)
        metric.append(p_beam[0] + p_beam[1])
    return y, power, metric


def select_beams(metric, L):
    return sorted(range(128), key=lambda b: (-metric[b], b))[:L]


def select_z(y, beams, f):
    L = len(beams)
    return [[y[beams[r % L]][r // L][a][f] for a in range(4)] for r in range(2 * L)]


# --------------------------------------------------------------------------
# Eigen problem
# --------------------------------------------------------------------------

def covariance(z):
    rows = len(z)
    R = []
    for r in range(rows):
        row = []
        for s in range(rows):
            acc_i = acc_q = 0
            for a in range(4):
                zr, zs = z[r][a], z[s][a]
                acc_i += zr[0] * zs[0] + zr[1] * zs[1]
                acc_q += zr[1] * zs[0] - zr[0] * zs[1]
            row.append((check_signed(acc_i >> 17, 16, "R I"),
                        check_signed(acc_q >> 17, 16, "R Q")))
        R.append(row)
    return R


def matvec(R, v):
    u = []
    for row in R:
        acc_i = acc_q = 0
        for (ri, rq), (vi, vq) in zip(row, v):
            acc_i += ri * vi - rq * vq
            acc_q += ri * vq + rq * vi
        u.append((acc_i, acc_q))
    return u


def eigen(R, rank):
    """R -> [v0, v1], trace of every iteration"""
    rows = len(R)
    trace = {"v0": [], "v1": [], "t": [], "d": [], "n1": None}

    v = [(8192, 0)] * rows
    trace["v0"].append(v)
    for _ in range(4):
        v = norm(matvec(R, v))
        trace["v0"].append(v)
    v0 = v

    if rank < 2:
        return [v0], trace

    n1 = sum(i * i + q * q for i, q in v0) >> 16
    trace["n1"] = n1
    v = [(8192 if r % 2 == 0 else -8192, 0) for r in range(rows)]
    trace["v1"].append(v)
    for _ in range(4):
        t = norm(matvec(R, v))
        acc_i = acc_q = 0
        for (ai, aq), (ti, tq) in zip(v0, t):
            acc_i += ai * ti + aq * tq
            acc_q += ai * tq - aq * ti
        d = (acc_i >> 16, acc_q >> 16)
        w = []
        for (ti, tq), (ai, aq) in zip(t, v0):
            w.append((n1 * ti - (ai * d[0] - aq * d[1]),
                      n1 * tq - (ai * d[1] + aq * d[0])))
        v = norm(w)
        trace["t"].append(t)
        trace["d"].append(d)
        trace["v1"].append(v)
    return [v0, v], trace


def effective(v, z):
    g = []
    for a in range(4):
        acc_i = acc_q = 0
        for (vi, vq), zr in zip(v, z):
            acc_i += vi * zr[a][0] + vq * zr[a][1]
            acc_q += vi * zr[a][1] - vq * zr[a][0]
        g.append((check_signed(acc_i >> 18, 16, "g I"),
                  check_signed(acc_q >> 18, 16, "g Q")))
    return g


# --------------------------------------------------------------------------
# Gram terms and offsets
# --------------------------------------------------------------------------

def gram(g, np_, rank, n3):
    """g[n][l][f][a] -> G[(n, m)][l][f] for n <= m"""
    G = {}
    for n in range(np_):
        for m in range(n, np_):
            per_layer = []
            for l in range(rank):
                per_fu = []
                for f in range(n3):
                    acc_i = acc_q = 0
                    for a in range(4):
                        gn, gm = g[n][l][f][a], g[m][l][f][a]
                        acc_i += gn[0] * gm[0] + gn[1] * gm[1]
                        acc_q += gn[0] * gm[1] - gn[1] * gm[0]
                    per_fu.append((check_signed(acc_i >> 17, 16, "G I"),
                                   check_signed(acc_q >> 17, 16, "G Q")))
                per_layer.append(per_fu)
            G[(n, m)] = per_layer
    return G


def gram_term(G, n, m, l, f):
    if n <= m:
        return G[(n, m)][l][f]
    i, q = G[(m, n)][l][f]
    return (i, -q)


def offsets(G, np_, n3):
    strength = [sum(G[(n, n)][0][f][0] for f in range(n3)) for n in range(np_)]
    ref = 0
    for n in range(np_):
        if strength[n] > strength[ref]:
            ref = n
    amp = []
    phase = []
    dsum = []
    for n in range(np_):
        di = sum(gram_term(G, ref, n, 0, f)[0] for f in range(n3))
        dq = sum(gram_term(G, ref, n, 0, f)[1] for f in range(n3))
        dsum.append((di, dq))
        if n == ref:
            amp.append(0)
            phase.append(0)
        else:
            amp.append(ampcode(strength[n], strength[ref]))
            phase.append(psk16((di, -dq)))
    return {"strength": strength, "ref": ref, "amp": amp, "phase": phase, "D": dsum}


# --------------------------------------------------------------------------
# Subset and co-phasing search
# --------------------------------------------------------------------------

def candidates(np_):
    for mask in range(1, 1 << np_):
        members = [n for n in range(np_) if (mask >> n) & 1]
        for digits in product(range(4), repeat=len(members) - 1):
            rho = [0] * 4
            for n, digit in zip(members[1:], digits):
                rho[n] = digit
            yield mask, members, rho


def score_candidate(G, phase_off, members, rho, rank, n3):
    phi = {n: (phase_off[n] + 4 * rho[n]) % 16 for n in members}
    score = 0
    for l in range(rank):
        for f in range(n3):
            q = sum(G[(n, n)][l][f][0] for n in members)
            # Each pair term is shifted before it is summed.
            for i, n in enumerate(members):
                for m in members[i + 1:]:
                    c, s = W16[(phi[m] - phi[n]) % 16]
                    gi, gq = G[(n, m)][l][f]
                    q += (c * gi - s * gq) >> 9
            if q < 0:
                q = 0
            score += logcap(q + 1)
    return score


def search(G, phase_off, np_, rank, n3):
    table = []
    best = None
    for mask, members, rho in candidates(np_):
        score = score_candidate(G, phase_off, members, rho, rank, n3)
        table.append((mask, rho, score))
        if best is None or score > table[best][2]:
            best = len(table) - 1
    return best, table


# --------------------------------------------------------------------------
# Frequency-domain projection and quantization
# --------------------------------------------------------------------------

def fd_project(v, n3):
    """v[l][r][f] -> c[l][r][m], B[m]"""
    c = []
    for layer in v:
        c_layer = []
        for row in layer:
            c_row = []
            for m in range(n3):
                acc_i = acc_q = 0
                for f in range(n3):
                    re, im = mulc(row[f], fd_phasor(n3, (m * f) % n3))
                    acc_i += re
                    acc_q += im
                c_row.append((check_signed(acc_i >> 16, 14, "c I"),
                              check_signed(acc_q >> 16, 14, "c Q")))
            c_layer.append(c_row)
        c.append(c_layer)
    energy = [0] * n3
    for c_layer in c:
        for c_row in c_layer:
            for m, (i, q) in enumerate(c_row):
                energy[m] += i * i + q * q
    return c, energy


def select_bases(energy, mv):
    return sorted(range(len(energy)), key=lambda m: (-energy[m], m))[:mv]


def quantize(c, bases):
    """c, bases -> codes[l][r][k] = (amp, phase), strongest (row, slot) per layer"""
    codes = []
    strong = []
    for c_layer in c:
        best = None
        best_power = -1
        for r, c_row in enumerate(c_layer):
            for k, m in enumerate(bases):
                i, q = c_row[m]
                if i * i + q * q > best_power:
                    best, best_power = (r, k), i * i + q * q
        strong.append(best)
        layer_codes = []
        for c_row in c_layer:
            row_codes = []
            for m in bases:
                i, q = c_row[m]
                row_codes.append((ampcode(i * i + q * q, best_power), psk16((i, q))))
            layer_codes.append(row_codes)
        codes.append(layer_codes)
    return codes, strong


# --------------------------------------------------------------------------
# Report words
# --------------------------------------------------------------------------

def pack(cfg, report_number, best, points):
    mask, rho, score = best
    header = 1 | ((report_number & 0xFF) << 4) | ((cfg.np - 1) << 12) | (cfg.n3 << 14)
    header |= (cfg.l4 << 18) | (cfg.rank2 << 19) | ((cfg.mv - 1) << 20) | (mask << 22)
    for n in range(4):
        header |= rho[n] << (26 + 2 * n)
    header |= check_unsigned(score, 16, "score") << 34
    words = [header]

    for pt in points:
        word = 0
        for l, b in enumerate(pt["beams"]):
            word |= b << (7 * l)
        for k, m in enumerate(pt["bases"]):
            word |= m << (28 + 4 * k)
        word |= pt["amp_offset"] << 44
        word |= pt["phase_offset"] << 47
        row, slot = pt["strong"][0]
        word |= (row << 51) | (slot << 54)
        if len(pt["strong"]) > 1:
            row, slot = pt["strong"][1]
            word |= (row << 56) | (slot << 59)
        words.append(word)

        for layer_codes in pt["codes"]:
            for i in range(cfg.L):
                word = 0
                for j in range(8):
                    r, k = 2 * i + j // 4, j % 4
                    if k < cfg.mv:
                        amp, phase = layer_codes[r][k]
                        word |= ((amp << 4) | phase) << (8 * j)
                words.append(word)
    return words


def compute_report(cfg, report_number, channel):
    """channel[n] = h[p][a][f] for each present point"""
    np_, n3, L, rank = cfg.np, cfg.n3, cfg.L, cfg.rank
    trace = {"cfg": cfg, "number": report_number, "points": []}

    g_all = []
    for n in range(np_):
        y, power, metric = grid(channel[n], n3)
        beams = select_beams(metric, L)
        point = {"y": y, "power": power, "metric": metric, "beams": beams,
                 "z": [], "R": [], "eigen": [], "g": []}
        v = [[[None] * n3 for _ in range(2 * L)] for _ in range(rank)]
        g_point = [[None] * n3 for _ in range(rank)]
        for f in range(n3):
            z = select_z(y, beams, f)
            R = covariance(z)
            layers, eig_trace = eigen(R, rank)
            point["z"].append(z)
            point["R"].append(R)
            point["eigen"].append(eig_trace)
            g_fu = []
            for l, vl in enumerate(layers):
                for r in range(2 * L):
                    v[l][r][f] = vl[r]
                g_point[l][f] = effective(vl, z)
                g_fu.append(g_point[l][f])
            point["g"].append(g_fu)
        point["v"] = v
        g_all.append(g_point)
        trace["points"].append(point)

    G = gram(g_all, np_, rank, n3)
    off = offsets(G, np_, n3)
    best, table = search(G, off["phase"], np_, rank, n3)
    trace.update({"G": G, "offsets": off, "best": best, "candidates": table})

    for n, point in enumerate(trace["points"]):
        c, energy = fd_project(point["v"], n3)
        bases = select_bases(energy, cfg.mv)
        codes, strong = quantize(c, bases)
        point.update({"c": c, "energy": energy, "bases": bases, "codes": codes,
                      "strong": strong, "amp_offset": off["amp"][n],
                      "phase_offset": off["phase"][n]})

    words = pack(cfg, report_number, table[best], trace["points"])
    trace["words"] = words
    return words, trace


# --------------------------------------------------------------------------
# Ingest and registers
# --------------------------------------------------------------------------

def beat_samples(data):
    """128-bit beat -> four (I, Q) samples, antenna a in bits 32a+31:32a"""
    out = []
    for a in range(4):
        word = (data >> (32 * a)) & 0xFFFFFFFF
        i, q = word >> 16, word & 0xFFFF
        out.append((i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q))
    return out


def channel_from_beats(beats, n3):
    h = [[[None] * n3 for _ in range(4)] for _ in range(16)]
    for k, data in enumerate(beats):
        for a, sample in enumerate(beat_samples(data)):
            h[k % 16][a][k // 16] = sample
    return h


class Block:
    """Ingest, registers and report numbering, one packet at a time"""

    # DROPS, discards, resets and sb_slot depend on timing and are left to
    # the testbench. REPORTS counts a report as soon as its input is complete,
    # which holds only for a read issued after that report has been sent.

    def __init__(self):
        self.config = CONFIG_RESET
        self.scratch = 0
        self.errors = 0
        self.drops = 0
        self.reports = 0
        self.half = 0
        self.fill = None
        self.events = []

    def error(self):
        self.errors = min(self.errors + 1, 0xFFFF)

    def read(self, address):
        values = {
            ADDR_CONFIG: self.config,
            ADDR_SCRATCH: self.scratch,
            ADDR_ERRORS: self.errors,
            ADDR_DROPS: self.drops,
            ADDR_REPORTS: self.reports,
            ADDR_ID: BLOCK_ID,
        }
        return values.get(address, 0)

    def write(self, address, data):
        if address == ADDR_CONFIG:
            if Config(data).valid():
                self.config = data & CONFIG_MASK
            else:
                self.error()
        elif address == ADDR_SCRATCH:
            self.scratch = data & 0xFFFFFFFF

    def packet(self, beats):
        header = beats[0]
        kind = header & 0xF
        if kind == TYPE_WRITE or kind == TYPE_READ:
            # A multi-beat read is malformed and gets no reply.
            if len(beats) != 1:
                self.error()
            elif kind == TYPE_WRITE:
                self.write((header >> 24) & 0xFF, (header >> 32) & 0xFFFFFFFF)
            else:
                address = (header >> 24) & 0xFF
                word = 2 | (address << 4) | (self.read(address) << 32)
                self.events.append(("reply", word))
        elif kind == TYPE_CHANNEL:
            self.channel(header, beats[1:])
        else:
            self.error()

    def channel(self, header, data):
        # Any channel header into a free half captures the staging copy,
        # including one that then proves malformed.
        if self.fill is None:
            self.fill = {"cfg": Config(self.config), "number": (header >> 8) & 0xFF,
                         "half": self.half, "points": {}}
        cfg = self.fill["cfg"]
        point = (header >> 4) & 0xF
        length = (header >> 16) & 0xFF
        # A header with a bad point or length, or with chn_last on it, leaves
        # the half as it was.
        if point >= cfg.np or length != 16 * cfg.n3 or not data:
            self.error()
            return

        # A good header takes its point out of the half even if the point had
        # arrived, because its beats go over the point's bank words. Only a
        # good end puts it back, so a packet cut short or run long leaves the
        # half waiting for the point's next good packet.
        self.fill["points"].pop(point, None)
        if len(data) != length:
            self.error()
            return
        self.fill["points"][point] = channel_from_beats(data, cfg.n3)
        if len(self.fill["points"]) == cfg.np:
            channel = [self.fill["points"][n] for n in range(cfg.np)]
            words, trace = compute_report(cfg, self.fill["number"], channel)
            trace["half"] = self.fill["half"]
            self.events.append(("report", words, trace))
            self.reports = (self.reports + 1) & 0xFFFF
            self.fill = None
            self.half ^= 1

    def run(self, beats):
        """beats: (chn_data, chn_last) pairs, a trailing open packet is ignored"""
        current = []
        for data, last in beats:
            current.append(data)
            if last:
                self.packet(current)
                current = []
        return self.events


# --------------------------------------------------------------------------
# Hex files
# --------------------------------------------------------------------------

def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            if value >> 131:
                break
            beats.append((value & ((1 << 128) - 1), (value >> 128) & 1))
    return beats


def case_path(name):
    if os.path.isfile(name):
        return name
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.join(root, "tests", "cases", name + ".in.hex")


# --------------------------------------------------------------------------
# Dump
# --------------------------------------------------------------------------

def cx(value):
    return "I=%d Q=%d" % value


def dump_report(out, index, trace, show_y):
    cfg = trace["cfg"]
    L, n3, rank = cfg.L, cfg.n3, cfg.rank
    out("report index=%d number=%d half=%d np=%d n3=%d l=%d rank=%d mv=%d"
        % (index, trace["number"], trace["half"], cfg.np, n3, L, rank, cfg.mv))

    for n, pt in enumerate(trace["points"]):
        for b in range(128):
            out("beam n=%d b=%d p0=%d p1=%d e=%d"
                % (n, b, pt["power"][b][0], pt["power"][b][1], pt["metric"][b]))
            if show_y:
                for pol in range(2):
                    for a in range(4):
                        for f in range(n3):
                            out("y n=%d b=%d pol=%d a=%d f=%d %s"
                                % (n, b, pol, a, f, cx(pt["y"][b][pol][a][f])))
        out("beams n=%d %s" % (n, " ".join(str(b) for b in pt["beams"])))

        for f in range(n3):
            for r in range(2 * L):
                for a in range(4):
                    out("z n=%d f=%d r=%d a=%d %s" % (n, f, r, a, cx(pt["z"][f][r][a])))
            for r in range(2 * L):
                for s in range(2 * L):
                    out("R n=%d f=%d r=%d s=%d %s" % (n, f, r, s, cx(pt["R"][f][r][s])))
            eig = pt["eigen"][f]
            for it, v in enumerate(eig["v0"]):
                for r in range(2 * L):
                    out("v n=%d f=%d l=0 it=%d r=%d %s" % (n, f, it, r, cx(v[r])))
            if rank == 2:
                out("n1 n=%d f=%d value=%d" % (n, f, eig["n1"]))
                for it, v in enumerate(eig["v1"]):
                    if it > 0:
                        for r in range(2 * L):
                            out("t n=%d f=%d it=%d r=%d %s" % (n, f, it, r, cx(eig["t"][it - 1][r])))
                        out("d n=%d f=%d it=%d %s" % (n, f, it, cx(eig["d"][it - 1])))
                    for r in range(2 * L):
                        out("v n=%d f=%d l=1 it=%d r=%d %s" % (n, f, it, r, cx(v[r])))
            for l in range(rank):
                for a in range(4):
                    out("g n=%d f=%d l=%d a=%d %s" % (n, f, l, a, cx(pt["g"][f][l][a])))

    for (n, m), per_layer in sorted(trace["G"].items()):
        for l in range(rank):
            for f in range(n3):
                out("G n=%d m=%d l=%d f=%d %s" % (n, m, l, f, cx(per_layer[l][f])))

    off = trace["offsets"]
    for n in range(cfg.np):
        out("strength n=%d value=%d" % (n, off["strength"][n]))
    out("reference n=%d" % off["ref"])
    for n in range(cfg.np):
        out("offset n=%d amp=%d phase=%d DI=%d DQ=%d"
            % ((n, off["amp"][n], off["phase"][n]) + off["D"][n]))

    for index_c, (mask, rho, score) in enumerate(trace["candidates"]):
        out("candidate index=%d mask=%d rho=%s score=%d"
            % (index_c, mask, "".join(str(x) for x in rho), score))
    mask, rho, score = trace["candidates"][trace["best"]]
    out("best index=%d mask=%d rho=%s score=%d"
        % (trace["best"], mask, "".join(str(x) for x in rho), score))

    for n, pt in enumerate(trace["points"]):
        for l in range(rank):
            for r in range(2 * L):
                for m in range(n3):
                    out("c n=%d l=%d r=%d m=%d %s" % (n, l, r, m, cx(pt["c"][l][r][m])))
        for m in range(n3):
            out("energy n=%d m=%d value=%d" % (n, m, pt["energy"][m]))
        out("bases n=%d %s" % (n, " ".join(str(m) for m in pt["bases"])))
        for l in range(rank):
            for r in range(2 * L):
                for k, m in enumerate(pt["bases"]):
                    i, q = pt["c"][l][r][m]
                    amp, phase = pt["codes"][l][r][k]
                    out("code n=%d l=%d r=%d k=%d I=%d Q=%d power=%d amp=%d phase=%d"
                        % (n, l, r, k, i, q, i * i + q * q, amp, phase))
            out("strong n=%d l=%d row=%d slot=%d" % ((n, l) + pt["strong"][l]))

    for i, word in enumerate(trace["words"]):
        out("word index=%d value=%016x" % (i, word))


def dump_tables(out):
    for k, (c, s) in enumerate(W16):
        out("w16 k=%d C=%d S=%d" % (k, c, s))
    for n3 in range(1, 14):
        for m in range(n3):
            c, s = fd_phasor(n3, m)
            out("fd index=%d n3=%d m=%d C=%d S=%d" % (n3 * (n3 - 1) // 2 + m, n3, m, c, s))
    for m, value in enumerate(LF):
        out("lf m=%d value=%d" % (m, value))


HELP = """\
Tortona-CSI reference model.

  csi_model.py dump CASE [--report K] [--y]   intermediate values of a case
  csi_model.py words CASE                     report and reply words only
  csi_model.py tables                         W16, frequency-domain and log tables

CASE is a name under tests/cases (NAME.in.hex) or a path to an input hex
file. The dump has one record per line: the record name, then key=value
fields, all decimal except report words. Complex values are I= and Q=.
n is the point, b the grid beam, pol the polarization, a the antenna,
f the frequency unit, r and s beam rows, l the layer, m the basis index
and k the basis slot.

  report   index number half np n3 l rank mv    start of one report
  beam     n b p0 p1 e                          beam powers P and metric E
  y        n b pol a f I Q                      grid output (only with --y)
  beams    n b0 b1 ...                          selected beams, rank order
  z        n f r a I Q                          selected-beam projection
  R        n f r s I Q                          covariance
  v        n f l it r I Q                       eigenvector, it 0 is the start
  n1       n f value                            layer 1 scale
  t        n f it r I Q                         layer 1 norm(R v)
  d        n f it I Q                           layer 1 projection on v0
  g        n f l a I Q                          effective channel
  G        n m l f I Q                          Gram term, n <= m
  strength n value                              s[n]
  reference n                                   reference point
  offset   n amp phase DI DQ                    offset codes and D[n]
  candidate index mask rho score                rho digits for points 0..3
  best     index mask rho score
  c        n l r m I Q                          frequency-domain coefficient
  energy   n m value                            basis energy B[m]
  bases    n m0 m1 ...                          selected bases, slot order
  code     n l r k I Q power amp phase          quantized coefficient
  strong   n l row slot                         strongest coefficient
  word     index value                          report word, 16 hex digits
  reply    index value                          read reply word, 16 hex digits
"""


def main(argv):
    parser = argparse.ArgumentParser(prog="csi_model.py", description=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("command", choices=["dump", "words", "tables"])
    parser.add_argument("case", nargs="?")
    parser.add_argument("--report", type=int, default=None)
    parser.add_argument("--y", action="store_true")
    args = parser.parse_args(argv)

    lines = []
    out = lines.append
    if args.command == "tables":
        dump_tables(out)
    else:
        if not args.case:
            parser.error("CASE is needed")
        path = case_path(args.case)
        if not os.path.isfile(path):
            parser.error("no input file %s" % path)
        events = Block().run(read_input_hex(path))
        report_index = reply_index = 0
        for event in events:
            if event[0] == "report":
                if args.report is None or args.report == report_index:
                    if args.command == "dump":
                        dump_report(out, report_index, event[2], args.y)
                    else:
                        for i, word in enumerate(event[1]):
                            out("word report=%d index=%d value=%016x" % (report_index, i, word))
                report_index += 1
            else:
                if args.report is None:
                    out("reply index=%d value=%016x" % (reply_index, event[1]))
                reply_index += 1
    sys.stdout.write("\n".join(lines) + ("\n" if lines else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
