#!/usr/bin/env python3
# Supply taps of the top at tenths of its width, from its final DEF
import re, sys
path = sys.argv[1]
die = None; sec = False; net = None; ys = {}
for line in open(path):
    m = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
    if m: die = [int(v) / 1000.0 for v in m.groups()]
    if line.startswith('SPECIALNETS'): sec = True; continue
    if line.startswith('END SPECIALNETS'): break
    if not sec: continue
    s = line.strip()
    if s.startswith('- '): net = s.split()[1]
    for w, x1, y1, x2, y2 in re.findall(r'TopMetal2 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)', s):
        if y2 == '*' or y1 == y2:
            ys.setdefault(net, set()).add(int(y1) / 1000.0)
width = die[2] - die[0]
xs = [width * f / 10 for f in (1, 3, 5, 7, 9)]
def row(net, y):
    return f'sources.{net} = [' + ', '.join(f'["TopMetal2", {x:.3f}, {y:.3f}]' for x in xs) + ']'
print(row('VDD_AON', min(ys['VDD_AON'])))
print(row('VSS', min(ys['VSS'])))
print(row('VDD_PL', max(ys['VDD_PL'])))
print('die', die)
