#!/usr/bin/env python3
"""Fit each layer's wire resistance and capacitance, and each cut layer's
resistance, to a routed design's extracted nets.

    fit_layer_rc.py DESIGN.def DESIGN.spef

For every routed net of the DEF with more than 20 um of wire, the lengths
on each routing layer and the cuts on each cut layer are counted; the SPEF
gives the net's total wire capacitance and the sum of its resistors. A
least-squares fit over the nets gives ohm/um and fF/um per layer and ohm a
cut. The fit also reports the same figures over clock nets alone. The flow's
layer values (kit_set_rc in flow/lib/kit.tcl) were checked against this fit.

Exits non-zero when the DEF or SPEF gives no routed net, when the two share
fewer than 1,000 nets, or when a line of either cannot be read.
"""
import re
import sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
CUTS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)')


def read_def(path):
    dbu = None
    nets, clock = {}, set()
    current = None
    inside = False
    with open(path) as f:
        for line in f:
            if dbu is None and line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            s = line.strip()
            if s.startswith('- '):
                current = s.split()[1].replace('\\', '')
                nets[current] = [np.zeros(len(LAYERS)), np.zeros(len(CUTS))]
            if '+ USE CLOCK' in s:
                clock.add(current)
            m = re.match(r'(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)', s)
            if not m:
                continue
            if current is None or dbu is None:
                sys.exit(f'{path}: route before a net or units: {s}')
            layer, rest = m.group(1), m.group(2)
            if layer not in LAYERS:
                sys.exit(f'{path}: unknown layer {layer}')
            index = LAYERS.index(layer)
            rest = re.sub(r'RECT\s*\([^)]*\)', '', rest)
            x = y = None
            points = []
            for px, py in POINT.findall(rest):
                x = x if px == '*' else float(px)
                y = y if py == '*' else float(py)
                points.append((x, y))
            for a, b in zip(points, points[1:]):
                nets[current][0][index] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
            tail = re.sub(r'\([^)]*\)', '', rest).split()
            if tail and not tail[-1].isdigit() and tail[-1] != 'MASK':
                # A via named after the segment's points joins this layer
                # to the next one up.
                nets[current][1][index] += 1
    return nets, clock


def read_spef(path):
    names, resistance, capacitance = {}, {}, {}
    mode, net = None, None
    c_unit = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                word = line.split()
                c_unit = float(word[1]) * {'PF': 1e3, 'FF': 1.0}[word[2]]
            if line.startswith('*NAME_MAP'):
                mode = 'map'
                continue
            if line.startswith('*D_NET'):
                word = line.split()
                net = names.get(word[1], word[1]).replace('\\', '')
                capacitance[net] = float(word[2]) * c_unit
                resistance[net] = 0.0
                mode = 'net'
                continue
            if line.startswith('*RES'):
                mode = 'res'
                continue
            if line.startswith('*END') or line.startswith('*CAP') or line.startswith('*CONN'):
                mode = None
                continue
            if mode == 'map' and line.startswith('*'):
                word = line.split()
                if len(word) == 2:
                    names[word[0]] = word[1]
            elif mode == 'res' and line.strip():
                word = line.split()
                if len(word) != 4:
                    sys.exit(f'{path}: unread resistor line: {line.strip()}')
                resistance[net] += float(word[3])
    if c_unit is None:
        sys.exit(f'{path}: no C_UNIT line')
    return resistance, capacitance


def fit(title, nets, chosen, resistance, capacitance):
    lengths = np.array([nets[n][0] for n in chosen])
    cuts = np.array([nets[n][1] for n in chosen])
    r = np.array([resistance[n] for n in chosen])
    c = np.array([capacitance[n] for n in chosen])
    columns = np.hstack([lengths, cuts])
    used = columns.sum(0) > 0
    labels = [name for name, keep in zip(LAYERS + CUTS, used) if keep]
    r_fit = np.linalg.lstsq(columns[:, used], r, rcond=None)[0]
    r_rms = np.sqrt(np.mean(((columns[:, used] @ r_fit - r) / r) ** 2))
    used_c = lengths.sum(0) > 0
    c_fit = np.linalg.lstsq(lengths[:, used_c], c, rcond=None)[0]
    c_rms = np.sqrt(np.mean(((lengths[:, used_c] @ c_fit - c) / c) ** 2))
    total = lengths.sum(1)
    print(f'{title}: {len(chosen)} nets')
    print('  length um: ' + ', '.join(f'{n} {v:.0f}' for n, v in zip(LAYERS, lengths.sum(0))))
    print('  cuts: ' + ', '.join(f'{n} {v:.0f}' for n, v in zip(CUTS, cuts.sum(0))))
    print('  resistance (ohm/um, ohm a cut): ' + ', '.join(
        f'{n} {v:.3f}' for n, v in zip(labels, r_fit)) + f'; relative rms {r_rms:.3f}')
    print('  capacitance fF/um: ' + ', '.join(
        f'{n} {v:.4f}' for n, v in zip([l for l, k in zip(LAYERS, used_c) if k], c_fit))
        + f'; relative rms {c_rms:.3f}')
    print(f'  total resistance over total length {r.sum() / total.sum():.3f} ohm/um, '
          f'capacitance {c.sum() / total.sum():.4f} fF/um')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets, clock = read_def(sys.argv[1])
    resistance, capacitance = read_spef(sys.argv[2])
    chosen = [n for n in nets if n in resistance and nets[n][0].sum() > 20]
    if len(chosen) < 1000:
        sys.exit(f'only {len(chosen)} routed nets over 20 um found in both files')
    fit('all nets', nets, chosen, resistance, capacitance)
    clocks = [n for n in chosen if n in clock]
    if clocks:
        fit('clock nets', nets, clocks, resistance, capacitance)
    signals = [n for n in chosen if n not in clock]
    fit('signal nets', nets, signals, resistance, capacitance)


if __name__ == '__main__':
    main()
