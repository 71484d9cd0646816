#!/usr/bin/env python3
"""Where a level's power goes: sign-off's power check summed by unit and kind.

Reads one sign-off run folder (report.json, power/instances.tsv, layout/final.v and
activity/activity.tcl) and writes a table of

* the power figures by kind, as sign-off's power check gives them;
* the clock tree: the root tree, and each gated subtree under the unit whose clock gate drives it;
* the registers and the logic of each RTL unit, and each SRAM or partition instance.

Cells keep their unit's name where synthesis kept it (registers, instantiated cells, memories).
Logic cells that synthesis and repair named anew belong to the unit of the nearest register or
memory input that they feed (a breadth-first walk backwards from every named data input); logic
that feeds only output ports is counted as 'ports'. A cell on a clock net (buffer, inverter, clock
gate) is clock tree. The activity columns come from the workload's activity that the power check
annotated: for registers, the share of cycles in which their clock pins toggle and the share in
which their outputs change; for an SRAM, the share of cycles with each port's memory enable high.

Usage: power_breakdown.py --run R --level NAME=build/signoff/FOLDER [--level ...] --out FILE.rst [--tsv FILE]
A missing file or section, or a line of the netlist or activity that is not understood, is an error.
"""
import argparse
import collections
import json
import re
import sys

SEQ = re.compile(r'^sg13g2_(s?df|dl)')
GATE = re.compile(r'^sg13g2_s?lgcp')
CLOCK_PINS = {'CLK', 'GATE_N', 'A_CLK', 'B_CLK', 'clk', 'clk_core'}
OUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK', 'CO', 'S'}


def fail(msg):
    print('power_breakdown: ' + msg, file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    start = text.find(');', text.find('module'))
    if start < 0:
        fail('no module header in ' + path)
    body = text[start + 2:]
    end = body.rfind('endmodule')
    if end < 0:
        fail('no endmodule in ' + path)
    body = body[:end]
    insts = {}
    ports = set()
    for stmt in body.split(';'):
        s = stmt.strip()
        if not s:
            continue
        head = s.split(None, 1)[0]
        if head in ('wire', 'input', 'output', 'inout', 'assign', 'supply0', 'supply1'):
            if head in ('input', 'output', 'inout'):
                ports.add(s.split()[-1].lstrip('\\'))
            continue
        m = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', s, re.S)
        if not m:
            fail('netlist statement not understood: ' + s[:80])
        conns = {}
        for pm in re.finditer(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', m.group(3), re.S):
            conns[pm.group(1)] = pm.group(2).strip()
        insts[m.group(2).lstrip('\\').strip()] = (m.group(1), conns)
    if not insts:
        fail('no instances in ' + path)
    return insts


def read_power(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail('unexpected header in ' + path)
        for line in f:
            parts = line.rstrip('\n').split('\t')
            if len(parts) != 6:
                fail('power line not understood: ' + line[:80])
            rows[parts[0]] = (parts[1], float(parts[5]))
    return rows


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            if not line.startswith('set "::so::activity('):
                continue
            m = pat.match(line.rstrip('\n'))
            if not m:
                fail('activity line not understood: ' + line[:80])
            name = m.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\$', '$')
            act[name] = (float(m.group(2)), float(m.group(3)))
    if not act:
        fail('no activity in ' + path)
    return act


def unit_of(name, depth):
    """The RTL unit of a hierarchical cell name: its instance path, generate blocks folded into
    the instance that holds them (g_lane[0].u_lane stays, u_corr_cfar.g_energy[4] is u_corr_cfar)."""
    parts = re.split(r'\.(?![^\[]*\])', name)[:-1]
    if not parts:
        return None
    while len(parts) > 1 and parts[-1].startswith('g_'):
        parts.pop()
    if parts[0].startswith('g_') and len(parts) == 1:
        return parts[0]
    keep = []
    for p in parts:
        keep.append(p)
        if sum(1 for k in keep if not k.startswith('g_')) >= depth:
            break
    return '.'.join(keep)


def level_table(args, level, run_dir):
    """The table of one level's sign-off run, as lines of reStructuredText."""
    report = json.load(open(run_dir + '/report.json'))
    figures = report.get('figures', {})
    kinds = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
             'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    for k in kinds + ['workload_ns']:
        if k not in figures:
            fail('report.json has no figure ' + k)
    power = read_power(run_dir + '/power/instances.tsv')
    insts = read_netlist(run_dir + '/layout/final.v')
    act = read_activity(run_dir + '/activity/activity.tcl')

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if not net:
                continue
            if pin in OUT_PINS and cell.startswith('sg13g2'):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock nets: from every net on a register's, gate's or memory's clock pin, back through buffers,
    # inverters and clock gates to the root
    clock_cells = set()
    clock_nets = set()
    stack = []
    for name, (cell, conns) in insts.items():
        for pin in ('CLK', 'A_CLK', 'B_CLK'):
            if pin in conns and conns[pin]:
                stack.append(conns[pin])
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        d = driver.get(net)
        if not d:
            continue
        dname = d[0]
        dcell, dconns = insts[dname]
        if GATE.match(dcell):
            clock_cells.add(dname)
            stack.append(dconns.get('CLK', ''))
        elif re.match(r'^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)', dcell):
            clock_cells.add(dname)
            stack.append(dconns.get('A', ''))

    # the gate at the head of each gated subtree, and the unit of each clock cell
    def gate_root(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            d = driver.get(net)
            if not d:
                return None
            dcell, dconns = insts[d[0]]
            if GATE.match(dcell):
                return d[0]
            net = dconns.get('A', '')
        return None

    # units of named cells
    unit = {}
    for name, (cell, conns) in insts.items():
        if name in clock_cells:
            continue
        u = unit_of(name, args.depth)
        if u:
            unit[name] = u
        elif not cell.startswith('sg13g2') and not cell.startswith('RM_'):
            unit[name] = 'into ' + name

    # backwards walk from the named cells' data inputs
    queue = collections.deque()
    for name, u in unit.items():
        cell, conns = insts[name]
        for pin, net in conns.items():
            if pin in OUT_PINS or pin in CLOCK_PINS or not net:
                continue
            queue.append((net, u))
    seen_nets = set()
    while queue:
        net, u = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        d = driver.get(net)
        if not d:
            continue
        dname = d[0]
        if dname in unit or dname in clock_cells:
            continue
        dcell, dconns = insts[dname]
        if SEQ.match(dcell):
            continue
        unit[dname] = u
        for pin, n in dconns.items():
            if pin not in OUT_PINS and n:
                queue.append((n, u))

    # sum
    rows = collections.defaultdict(lambda: [0.0, 0])
    unnamed = 0
    for name, (cell, total) in power.items():
        if name not in insts:
            if cell.startswith('sg13g2_fill') or cell.startswith('sg13g2_decap') or total == 0.0:
                continue
            fail('instance in the power table but not in the netlist: ' + name)
        if name in clock_cells:
            g = gate_root(insts[name][1].get('GCLK') or insts[name][1].get('X') or insts[name][1].get('Y'))
            if GATE.match(cell):
                key = ('clock tree', 'clock gates of ' + (unit_of(name.rsplit('.', 1)[0], args.depth) or 'top'))
            elif g:
                key = ('clock tree', 'gated subtrees of ' + (unit_of(g.rsplit('.', 1)[0], args.depth) or 'top'))
            else:
                key = ('clock tree', 'root tree')
        elif cell.startswith('RM_IHPSG13') or not cell.startswith('sg13g2'):
            key = ('memory' if cell.startswith('RM_') else 'partition', name)
        elif SEQ.match(cell):
            key = ('registers', unit.get(name, '(top level)'))
        else:
            u = unit.get(name)
            if u is None:
                unnamed += 1
                u = 'ports'
            key = ('logic', u)
        rows[key][0] += total * 1000.0
        rows[key][1] += 1

    # activity of each unit's registers and each memory
    clk_rate = None
    for k, v in act.items():
        if k in ('clk_core', 'clk'):
            clk_rate = v[0]
    if not clk_rate:
        fail('no clock port in the activity')
    reg_act = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (cell, conns) in insts.items():
        if SEQ.match(cell) and name not in clock_cells and 'CLK' in conns:
            u = unit.get(name, '(top level)')
            c = act.get(name + '.CLK')
            q = act.get(name + '.Q')
            if c is None or q is None:
                continue
            reg_act[u][0] += c[0] / clk_rate
            reg_act[u][1] += 2 * q[0] / clk_rate
            reg_act[u][2] += 1
    mem_act = {}
    for name, (cell, conns) in insts.items():
        if cell.startswith('RM_IHPSG13'):
            parts = []
            for port in ('A', 'B'):
                men = act.get('%s.%s_MEN' % (name, port))
                wen = act.get('%s.%s_WEN' % (name, port))
                if men is not None:
                    parts.append('%s enable %.3f write %.3f' % (port, men[1], wen[1] if wen else 0.0))
            mem_act[name] = ', '.join(parts)

    # a hardened partition's power is its own run's, which sign-off adds to macro_power_mw
    parts = [k for k in rows if k[0] == 'partition']
    if parts:
        rest = figures['macro_power_mw'] - sum(v[0] for k, v in rows.items() if k[0] == 'memory')
        for k in parts:
            rows[k][0] = rest / len(parts)
    total = figures['power_mw']
    own = sum(v[0] for v in rows.values())
    lines = []
    title = '%s, run %s' % (level, args.run)
    lines.append(title)
    lines.append(args.underline * len(title))
    lines.append('')
    lines.append('Sign-off\'s figures, in mW:')
    lines.append('')
    names = [k.replace('_power_mw', '').replace('_mw', '') for k in kinds]
    lines.append(' '.join('=' * 13 for _ in kinds))
    lines.append(' '.join(n.ljust(13) for n in names).rstrip())
    lines.append(' '.join('=' * 13 for _ in kinds))
    lines.append(' '.join(('%.3f' % figures[k]).ljust(13) for k in kinds).rstrip())
    lines.append(' '.join('=' * 13 for _ in kinds))
    lines.append('')
    lines.append('Sum of the table: %.3f mW against power_mw %.3f mW.' % (own, total))
    if parts:
        lines.append('Each partition instance is counted at its own run\'s power_mw, which sign-off adds to macro_power_mw;')
        lines.append('power/instances.tsv gives them 0.')
    lines.append('Logic cells that feed no register or memory (counted as ports): %d.' % unnamed)
    lines.append('')
    items = sorted(rows.items(), key=lambda kv: -kv[1][0])
    w0 = max(len(k[0]) for k, _ in items)
    w1 = max([len(k[1]) for k, _ in items] + [4])
    lines.append('Clock activity is the registers\' clock-pin toggles per cycle (1.000: every cycle); data activity')
    lines.append('their outputs\' toggles per cycle and register. For memories, each port\'s share of cycles with')
    lines.append('its memory enable and write enable high.')
    lines.append('')
    hdr = ('kind', 'item', 'mW', 'share', 'cells', 'activity')
    widths = [w0, w1, 8, 6, 6, 56]
    sep = ' '.join('=' * w for w in widths)
    lines.append(sep)
    lines.append(' '.join(h.ljust(w) for h, w in zip(hdr, widths)).rstrip())
    lines.append(sep)
    tsv = []
    shown = items[:args.rows]
    left = items[args.rows:]
    for (kind, item), (mw, n) in left:
        a = ''
        tsv.append('\t'.join([kind, item, '%.6f' % mw, str(n), a]))
    for (kind, item), (mw, n) in shown:
        a = ''
        if kind == 'registers' and reg_act[item][2]:
            ra = reg_act[item]
            a = 'clock %.3f, data %.4f' % (ra[0] / ra[2], ra[1] / ra[2])
        elif kind == 'memory':
            a = mem_act.get(item, '')
        a = a[:56]
        lines.append(' '.join([kind.ljust(w0), item.ljust(w1), ('%.3f' % mw).rjust(8),
                               ('%.1f%%' % (100 * mw / total)).rjust(6), str(n).rjust(6), a]).rstrip())
        tsv.append('\t'.join([kind, item, '%.6f' % mw, str(n), a]))
    if left:
        mw = sum(v[0] for _, v in left)
        n = sum(v[1] for _, v in left)
        lines.append(' '.join(['other'.ljust(w0), ('%d smaller items' % len(left)).ljust(w1), ('%.3f' % mw).rjust(8),
                               ('%.1f%%' % (100 * mw / total)).rjust(6), str(n).rjust(6)]).rstrip())
    lines.append(sep)
    lines.append('')
    print('%s %s: %d items, %.3f mW of %.3f mW in the table' % (level, args.run, len(items), own, total))
    return lines, tsv


def unit_key(kind, item):
    """The row of the change table that an item counts in: its unit, with memories and clock-tree
    items apart."""
    if kind == 'clock tree':
        return 'clock tree'
    if kind == 'memory':
        return 'memories'
    if kind == 'partition':
        return 'partitions'
    if kind == 'other':
        return 'other'
    return item


def compare_table(args, tsv):
    """Power of each level by unit in an earlier run and in this one, from their item tables."""
    if '=' not in args.before:
        fail('--before wants RUN=FILE.tsv')
    before_run, path = args.before.split('=', 1)
    sums = {}
    for which, rows in (('before', open(path).read().splitlines()[1:]), ('after', tsv[1:])):
        for row in rows:
            parts = row.split('\t')
            if len(parts) < 4:
                fail('item line not understood: ' + row[:80])
            level, kind, item, mw = parts[0], parts[1], parts[2], float(parts[3])
            key = (level, unit_key(kind, item))
            sums.setdefault(key, {'before': 0.0, 'after': 0.0})[which] += mw
    title = 'Changes by unit, run %s against run %s' % (args.run, before_run)
    lines = [title, args.underline * len(title), '',
             'Each row sums a unit\'s registers, logic and clock gates. The clock tree row holds the root tree and',
             'every gated subtree; memories and partitions are summed apart. Figures in mW.', '']
    def label(key):
        return '``%s``' % key if key.startswith('u_') or key.startswith('g_') else key
    w = max(len(label(k[1])) for k in sums)
    sep = ' '.join(['=' * 12, '=' * w, '=' * 9, '=' * 9, '=' * 9])
    lines += [sep, ' '.join(['level'.ljust(12), 'unit'.ljust(w), before_run.ljust(9), args.run.ljust(9), 'change']), sep]
    for (level, key), v in sorted(sums.items(), key=lambda kv: (kv[0][0] != 'hopacq_corr', -(kv[1]['before'] - kv[1]['after']))):
        if abs(v['before']) < 0.01 and abs(v['after']) < 0.01:
            continue
        lines.append(' '.join([level.ljust(12), label(key).ljust(w),
                               ('%.3f' % v['before']).rjust(9), ('%.3f' % v['after']).rjust(9),
                               ('%+.3f' % (v['after'] - v['before'])).rjust(9)]))
    lines += [sep, '']
    return lines


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--level', action='append', required=True, help='NAME=SIGNOFF_RUN_FOLDER, once a level')
    ap.add_argument('--run', required=True, help='the run\'s name, as the records give it')
    ap.add_argument('--out', required=True)
    ap.add_argument('--tsv', help='every item of every level, tab-separated')
    ap.add_argument('--depth', type=int, default=2)
    ap.add_argument('--rows', type=int, default=30)
    ap.add_argument('--underline', default='~')
    ap.add_argument('--target', default='power-tables')
    ap.add_argument('--before', help='RUN=FILE.tsv: an earlier run\'s items, for a table of changes by unit')
    args = ap.parse_args()

    lines = ['.. Generated by ``make %s`` (scripts/power_breakdown.py) from run %s.' % (args.target, args.run),
             '   Do not edit; regenerate after a recorded run.', '']
    tsv = ['level\tkind\titem\tmw\tcells\tactivity']
    for entry in args.level:
        if '=' not in entry:
            fail('--level wants NAME=FOLDER: ' + entry)
        level, run_dir = entry.split('=', 1)
        level_lines, level_tsv = level_table(args, level, run_dir)
        lines += level_lines
        tsv += [level + '\t' + row for row in level_tsv]
    if args.before:
        lines += compare_table(args, tsv)
    open(args.out, 'w').write('\n'.join(lines))
    if args.tsv:
        open(args.tsv, 'w').write('\n'.join(tsv) + '\n')


if __name__ == '__main__':
    main()
