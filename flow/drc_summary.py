# Counts the detailed router's markers by kind and layer, and how many of
# them touch a net with a non-default rule or a clock net.
# usage: python3 flow/drc_summary.py MARKER_REPORT [FILE_OF_NDR_NET_NAMES]
import re, sys, collections
path = sys.argv[1]
ndr = set(open(sys.argv[2]).read().split()) if len(sys.argv) > 2 else set()
kinds = collections.Counter(); ndr_kinds = collections.Counter(); clock_kinds = collections.Counter()
tiles = collections.Counter()
cur = None; srcs = ''
for line in open(path):
    m = re.match(r'\s*violation type: (.*)', line)
    if m:
        cur = m.group(1).strip(); srcs = ''; continue
    m = re.match(r'\s*srcs: (.*)', line)
    if m:
        srcs = m.group(1); continue
    m = re.search(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)', line)
    if m and cur:
        layer = m.group(5); key = (cur, layer); kinds[key] += 1
        nets = re.findall(r'net:(\S+)', srcs)
        if any(n in ndr for n in nets): ndr_kinds[key] += 1
        if any(n.startswith(('clknet', 'bank_clock', 'port_clock', 'eco_clock')) or n == 'clk' for n in nets): clock_kinds[key] += 1
        tiles[(round(float(m.group(1))/20)*20, round(float(m.group(2))/20)*20)] += 1
        cur = None
print("type layer count on_ndr_net on_clock_net")
for key, n in sorted(kinds.items(), key=lambda kv: -kv[1]):
    print(key[0], key[1], n, ndr_kinds[key], clock_kinds[key])
print("total", sum(kinds.values()))
print("busiest 20 um tiles:", tiles.most_common(12))
