#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_equiv as equiv
import netlist_tools as tools

WIDTH = 4096
RICH = 64                                # ones or zeros a value needs before it is matched by value
SINGLE_INPUT = ('sg13g2_buf_', 'sg13g2_inv_', 'sg13g2_dlygate', '$_BUF_', '$_NOT_')


class Signatures:
    """Gate nets by their simulated value, either way up."""

    def __init__(self, design, value, mask):
        self.mask = mask
        self.plain = collections.defaultdict(list)
        for bit, v in value.items():
            if isinstance(bit, int) and bit in design.driver:
                self.plain[v].append(bit)

    def find(self, v):
        ones = bin(v).count('1')
        if ones < RICH or ones > WIDTH - RICH:
            return None, False
        if v in self.plain:
            return self.plain[v][0], False
        if v ^ self.mask in self.plain:
            return self.plain[v ^ self.mask][0], True
        return None, False

    def add(self, v, bit):
        self.plain[v].append(bit)


class Patch:
    def __init__(self, gate, gold, mask):
        self.gate = gate
        self.gold = gold
        self.mask = mask
        self.cells = []                          # names of the generic cells added to gate
        self.memo = {}
        self.count = 0

    def add_cell(self, ctype, inputs):
        self.count += 1
        name = 'eco_patch_%d' % self.count
        out = self.gate.new_net()
        conn = {pin: [bit] for pin, bit in inputs.items()}
        conn['Y'] = [out]
        directions = {pin: 'input' for pin in inputs}
        directions['Y'] = 'output'
        self.gate.cells[name] = {'type': ctype, 'conn': conn, 'dir': directions}
        self.cells.append(name)
        return out

    def materialize(self, gold_bit, sigs, gold_value):
        """A gate net with the value that gold_bit has, built from nets that exist where it must be."""
        if gold_bit in ('0', '1'):
            return gold_bit
        if gold_bit in self.memo:
            return self.memo[gold_bit]
        v = gold_value[gold_bit]
        bit, inverted = sigs.find(v)
        if bit is not None:
            if inverted:
                bit = self.add_cell('$_NOT_', {'A': bit})
                sigs.add(v, bit)
            self.memo[gold_bit] = bit
            return bit
        source = self.gold.driver.get(gold_bit)
        if source is None or not source[0] or not self.gold.combinational(source[0]):
            raise SystemExit('no net in the netlist carries %s, and it is not logic that can be copied'
                             % self.gold.source_key(gold_bit))
        cell = self.gold.cells[source[0]]
        inputs = {}
        for pin, bits in cell['conn'].items():
            if cell['dir'][pin] == 'input':
                inputs[pin] = self.materialize(bits[0], sigs, gold_value)
        bit = self.add_cell(cell['type'], inputs)
        sigs.add(v, bit)
        self.memo[gold_bit] = bit
        return bit


def move_loads(gate, old, new, keep):
    moved = 0
    for name, pin, i in list(gate.loads.get(old, [])):
        if name in keep or name == '':
            continue
        gate.cells[name]['conn'][pin][i] = new
        moved += 1
    gate.index()
    return moved


def named_bits(design):
    bits = {}
    for name, info in design.netnames.items():
        if info.get('hide_name'):
            continue
        wire = design.wire_name(name)
        for i, bit in enumerate(info['bits']):
            if isinstance(bit, int):
                bits['%s[%d]' % (wire, i)] = bit
    return bits


def cone_crosses(gold, start, changed, available, gold_value, limit=400):
    """True when the logic behind start reaches another changed wire before nets the netlist has."""
    seen = set()
    stack = [start]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ('0', '1'):
            continue
        seen.add(bit)
        if len(seen) > limit:
            return True
        if bit != start and bit in changed:
            return True
        if bit != start and available(gold_value[bit]):
            continue
        source = gold.driver.get(bit)
        if source is None or not source[0] or not gold.combinational(source[0]):
            continue
        cell = gold.cells[source[0]]
        for pin, bits in cell['conn'].items():
            if cell['dir'][pin] == 'input':
                stack.append(bits[0])
    return False


def flop_mismatches(gate, gold, gate_value, gold_value, scope):
    """Registers and clock gate enables whose next value differs."""
    gate_points = gate.points()
    mask = (1 << WIDTH) - 1
    wrong = []
    for key, (name, pin) in gold.points().items():
        if scope and scope not in key:
            continue
        if key not in gate_points:
            continue
        if tools.next_state(gate, gate_value, gate_points[key][0], mask) != tools.next_state(gold, gold_value, name, mask):
            wrong.append(key)
    return wrong


def write_patch_module(gate, patch, path):
    """The generic patch cells as one module, its ports named after the netlist bits they meet."""
    inside = set()
    for name in patch.cells:
        inside.add(gate.cells[name]['conn']['Y'][0])
    inputs = set()
    outputs = set()
    for name in patch.cells:
        cell = gate.cells[name]
        for pin, bits in cell['conn'].items():
            if cell['dir'][pin] == 'input' and bits[0] not in inside and bits[0] not in ('0', '1'):
                inputs.add(bits[0])
        out = cell['conn']['Y'][0]
        if any(n not in patch.cells for n, p, i in gate.loads.get(out, [])):
            outputs.add(out)
    expressions = {
        '$_NOT_': '~A', '$_BUF_': 'A', '$_AND_': 'A & B', '$_NAND_': '~(A & B)', '$_OR_': 'A | B',
        '$_NOR_': '~(A | B)', '$_XOR_': 'A ^ B', '$_XNOR_': '~(A ^ B)', '$_ANDNOT_': 'A & ~B',
        '$_ORNOT_': 'A | ~B', '$_MUX_': 'S ? B : A', '$_NMUX_': '~(S ? B : A)', '$_AOI3_': '~((A & B) | C)',
        '$_OAI3_': '~((A | B) & C)', '$_AOI4_': '~((A & B) | (C & D))', '$_OAI4_': '~((A | B) & (C | D))'}

    def net(bit):
        if bit in ('0', '1'):
            return "1'b" + bit
        return 'n%d' % bit

    lines = ['module eco_patch (']
    ports = ['  input %s' % net(b) for b in sorted(inputs)] + ['  output %s' % net(b) for b in sorted(outputs)]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for b in sorted(inside - outputs):
        lines.append('  wire %s;' % net(b))
    for name in patch.cells:
        cell = gate.cells[name]
        expr = expressions[cell['type']]
        for pin in ('A', 'B', 'C', 'D', 'S'):
            if pin in cell['conn']:
                expr = expr.replace(pin, '__%s__' % pin)
        for pin in ('A', 'B', 'C', 'D', 'S'):
            if pin in cell['conn']:
                expr = expr.replace('__%s__' % pin, net(cell['conn'][pin][0]))
        lines.append('  assign %s = %s;' % (net(cell['conn']['Y'][0]), expr))
    lines.append('endmodule')
    open(path, 'w').write('\n'.join(lines) + '\n')
    return sorted(inputs), sorted(outputs)


# The flow's area script leaves about half as many cells again as a deep resynthesis of the small
# patch. The search stops after a fixed number of steps without a gain, so the result repeats.
ABC_PATCH_SCRIPT = '''strash
&get -n
&deepsyn -S 1 -J 1000 -T 300
&put
dch -f
map -a
'''


def map_patch(verilog, json_path, log):
    script_path = os.path.join(os.path.dirname(json_path), 'eco_patch.abc')
    open(script_path, 'w').write(ABC_PATCH_SCRIPT)
    script = ['read_liberty -lib %s' % tools.KIT_LIB, 'read_verilog %s' % verilog,
              'synth -top eco_patch -flatten',
              'abc -script %s -liberty %s %s' % (script_path, tools.KIT_LIB,
                                                 ' '.join('-dont_use ' + c for c in tools.DONT_USE)),
              'opt_clean -purge', 'write_json %s' % json_path]
    tools.run(['yosys', '-q', '-p', '; '.join(script)], log)


def splice(gate, patch, mapped_json, prefix):
    """Replaces the generic patch cells by the mapped ones, named with the prefix of the change. A name that the
    netlist already holds is refused, since the database would then join the new pins to the old cell or net."""
    data = json.load(open(mapped_json))
    module = data['modules']['eco_patch']
    port_bit = {}
    for port, info in module['ports'].items():
        port_bit[info['bits'][0]] = int(port[1:])
    local = {}

    def outer(bit):
        if bit in ('0', '1'):
            return bit
        if bit in port_bit:
            return port_bit[bit]
        if bit not in local:
            local[bit] = gate.new_net()
        return local[bit]

    foreign = sorted({c['type'] for c in module['cells'].values() if c['type'] not in gate.liberty})
    if foreign:
        raise SystemExit('the mapped patch holds cells that the kit lacks: %s' % ', '.join(foreign))
    cell_names = ['%scell_%d' % (prefix, i + 1) for i in range(len(module['cells']))]
    net_names = ['%snet_%d' % (prefix, bit) for bit in sorted(set(local.values()) | set(port_bit.values()))]
    clashes = [n for n in cell_names if n in gate.cells] + [n for n in net_names if n in gate.netnames]
    if clashes:
        raise SystemExit('FAIL: %d new names are already in the netlist, first %s; give the change a prefix of '
                         'its own' % (len(clashes), clashes[0]))
    for name in patch.cells:
        del gate.cells[name]
    added = []
    for i, (name, cell) in enumerate(sorted(module['cells'].items())):
        new_name = cell_names[i]
        conn = {pin: [outer(b) for b in bits] for pin, bits in cell['connections'].items()}
        gate.cells[new_name] = {'type': cell['type'], 'conn': conn, 'dir': cell['port_directions']}
        added.append(new_name)
    for bit in set(local.values()) | set(port_bit.values()):
        gate.netnames.setdefault('%snet_%d' % (prefix, bit), {'hide_name': 0, 'bits': [bit], 'attributes': {}})
    gate.index()
    return added


def idle_cells(gate):
    """Logic cells whose outputs drive nothing, such as the buffer of an unread input port."""
    ports = {b for info in gate.ports.values() for b in info['bits']}
    idle = set()
    for name, cell in gate.cells.items():
        outs = [b for p, bits in cell['conn'].items() if cell['dir'][p] == 'output' for b in bits]
        if outs and not any(gate.loads.get(b) or b in ports for b in outs):
            idle.add(name)
    return idle


def sweep(gate, keep):
    """Removes the logic that the patch left without loads. Cells in keep were idle before it and stay."""
    removed = collections.Counter()
    ports = {b for info in gate.ports.values() for b in info['bits']}
    changed = True
    while changed:
        changed = False
        for name in list(gate.cells):
            if name in keep or not gate.combinational(name):
                continue
            outs = [b for p, bits in gate.cells[name]['conn'].items() if gate.cells[name]['dir'][p] == 'output'
                    for b in bits]
            if any(gate.loads.get(b) or b in ports for b in outs):
                continue
            removed[gate.cells[name]['type']] += 1
            del gate.cells[name]
            changed = True
        gate.index()
    for name, info in list(gate.netnames.items()):
        if all(isinstance(b, int) and b not in gate.driver and b not in gate.loads for b in info['bits']):
            del gate.netnames[name]
    return removed


def build(gate, gold_base, gold_eco, scope, seed, pinned, log):
    """Generic patch on gate: the entry points first, then the registers that still differ."""
    mask = (1 << WIDTH) - 1
    gate_value = gate.simulate(WIDTH, seed, pinned=pinned)
    base_value = gold_base.simulate(WIDTH, seed, pinned=pinned)
    eco_value = gold_eco.simulate(WIDTH, seed, pinned=pinned)
    wrong = flop_mismatches(gate, gold_base, gate_value, base_value, '')
    if wrong:
        raise SystemExit('the netlist does not match its own RTL at %d registers, first %s' % (len(wrong), wrong[0]))

    # CHANGED WIRES AND WHERE THE CHANGE ENTERS
    sigs = Signatures(gate, gate_value, mask)
    eco_named = named_bits(gold_eco)
    base_named = named_bits(gold_base)
    changed = {}
    for wire, bit in eco_named.items():
        if wire in base_named and bit in eco_value and base_named[wire] in base_value \
                and eco_value[bit] != base_value[base_named[wire]]:
            changed[bit] = wire
    available = lambda v: sigs.find(v)[0] is not None
    position = {}
    for i, name in enumerate(gold_eco.order()):
        for pin, bits in gold_eco.cells[name]['conn'].items():
            if gold_eco.cells[name]['dir'][pin] == 'output':
                position[bits[0]] = i
    entries = []
    for bit, wire in changed.items():
        if scope not in wire or sigs.find(base_value[base_named[wire]])[0] is None:
            continue
        if not cone_crosses(gold_eco, bit, changed, available, eco_value):
            entries.append((position.get(bit, -1), wire, bit))
    entries.sort()

    # SUBSTITUTE AT THE ENTRY POINTS
    patch = Patch(gate, gold_eco, mask)
    substituted = []
    for _, wire, eco_bit in entries:
        base_v = base_value[base_named[wire]]
        matches = [(b, False) for b in sigs.plain.get(base_v, [])] + \
                  [(b, True) for b in sigs.plain.get(base_v ^ mask, [])]
        now = gate.simulate(WIDTH, seed, pinned=pinned)
        matches = [(b, inv) for b, inv in matches if now[b] != (eco_value[eco_bit] ^ (mask if inv else 0))]
        if not matches:
            log.append('%s already carries its new value' % wire)
            continue
        matched = {b for b, inv in matches}
        new = patch.materialize(eco_bit, sigs, eco_value)
        new_inverted = None
        for old, inverted in matches:
            source = gate.driver.get(old)
            if source and source[0] and gate.cells[source[0]]['type'].startswith(SINGLE_INPUT):
                feeding = [b[0] for p, b in gate.cells[source[0]]['conn'].items()
                           if gate.cells[source[0]]['dir'][p] == 'input']
                if feeding and feeding[0] in matched:
                    continue
            if source is None or source[0] in patch.cells:
                continue
            target = new
            if inverted:
                if new_inverted is None:
                    new_inverted = patch.add_cell('$_NOT_', {'A': new})
                target = new_inverted
            if old == target:
                continue
            moved = move_loads(gate, old, target, set(patch.cells))
            substituted.append({'wire': wire, 'net': gate_net_name(gate, old), 'inverted': inverted, 'loads': moved})

    # REBUILD THE REGISTERS THAT STILL DIFFER
    gate_value = gate.simulate(WIDTH, seed, pinned=pinned)
    sigs = Signatures(gate, gate_value, mask)
    # A register kept inverted in the netlist takes the new value through an inverter.
    rebuilt = []
    gate_points = gate.points()
    gold_points = gold_eco.points()
    for key in flop_mismatches(gate, gold_eco, gate_value, eco_value, scope):
        gold_cell, gold_pin = gold_points[key]
        new = patch.materialize(gold_eco.cells[gold_cell]['conn'][gold_pin][0], sigs, eco_value)
        name, pin = gate_points[key]
        if name in gate.inverted:
            new = patch.add_cell('$_NOT_', {'A': new})
        gate.cells[name]['conn'][pin] = [new]
        gate.index()
        rebuilt.append(key)
    gate_value = gate.simulate(WIDTH, seed, pinned=pinned)
    wrong = flop_mismatches(gate, gold_eco, gate_value, eco_value, '')
    if wrong:
        raise SystemExit('after the generic patch %d registers still differ, first %s' % (len(wrong), wrong[0]))
    return patch, substituted, rebuilt


def gate_net_name(gate, bit):
    for name, info in gate.netnames.items():
        if bit in info['bits']:
            if len(info['bits']) == 1:
                return name
            return '%s[%d]' % (name, info['bits'].index(bit))
    return str(bit)


def main():
    parser = argparse.ArgumentParser(description='Patch a mapped netlist into the function of changed RTL.')
    parser.add_argument('--netlist', required=True, help='mapped base netlist (Verilog)')
    parser.add_argument('--base-rtl', required=True, help='files.f of the RTL that the netlist was mapped from')
    parser.add_argument('--eco-rtl', required=True, help='files.f of the changed RTL')
    parser.add_argument('--out', required=True, help='folder for the patched netlist and its report')
    parser.add_argument('--alias', action='append', default=[],
                        help='OLD=NEW: a register or wire that the RTL names NEW is named OLD in the netlist')
    parser.add_argument('--scope', default='u_shaper.g_section', help='registers whose next state may change')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=8, help='proofs allowed before the patch is given up')
    parser.add_argument('--define', action='append', default=[], help='NAME=VALUE for both RTL reads')
    parser.add_argument('--prefix', default='eco_', help='start of the names of new cells and nets')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = lambda name: os.path.join(args.out, name)
    aliases = [tuple(reversed(a.split('=', 1))) for a in args.alias]
    liberty = tools.parse_liberty()

    # READ AND ELABORATE
    tools.read_netlist(args.netlist, out('base.json'), out('read_netlist.log'))
    files = lambda f: [os.path.abspath(line.strip()) for line in open(f) if line.strip()]
    tools.elaborate(files(args.base_rtl), out('gold_base.json'), out('gold_base.log'), args.define)
    tools.elaborate(files(args.eco_rtl), out('gold_eco.json'), out('gold_eco.log'), args.define)
    gate = tools.Design(out('base.json'), liberty)
    gold_base = tools.Design(out('gold_base.json'), liberty, aliases)
    gold_eco = tools.Design(out('gold_eco.json'), liberty, aliases)
    for gold in (gold_base, gold_eco):
        gate_only, gold_only = tools.match_flops(gate, gold)
        if gate_only:
            raise SystemExit('%d netlist registers have no partner in the RTL, first %s'
                             % (len(gate_only), gate_only[0]))
        tools.merge_duplicates(gate, gold, WIDTH, args.seed)
    base_cells = collections.Counter(c['type'] for c in gate.cells.values())
    base_loads = {bit: len(loads) for bit, loads in gate.loads.items()}
    idle = idle_cells(gate)
    gold_points = gold_eco.points()
    registers = sorted(k for k in gate.points() if args.scope in k and k in gold_points)
    lacking = sorted(k for k in gold_points if k.startswith('gate:') and k not in gate.points())
    if lacking:
        raise SystemExit('%d clock gates of the RTL are not in the netlist, first %s' % (len(lacking), lacking[0]))
    print('proof scope: %d registers and %d clock gate enables (%s)'
          % (len([k for k in registers if not k.startswith('gate:')]), len([k for k in registers if k.startswith('gate:')]),
             args.scope or 'whole design'))

    # PATCH UNTIL THE PROOF HOLDS
    # Simulation finds the entry points and the registers to rebuild. A counterexample from the
    # proof is pinned into one lane of the next round, so that rare values such as exact ties are seen.
    pinned = []
    log = []
    for round_index in range(args.rounds):
        gate = tools.Design(out('base.json'), liberty)
        patch, substituted, rebuilt = build(gate, gold_base, gold_eco, args.scope, args.seed, pinned, log)
        verdict, vector, wrong = equiv.prove(gold_eco, gate, registers, out('proof_%d' % round_index))
        print('round %d: %d entry points, %d registers rebuilt, %d generic cells, proof %s%s'
              % (round_index, len(substituted), len(rebuilt), len(patch.cells), verdict,
                 ' (%s)' % ', '.join(wrong) if wrong else ''))
        if verdict == 'EQUIVALENT':
            break
        if verdict != 'NOT EQUIVALENT':
            raise SystemExit('FAIL: the proof of the generic patch was %s' % verdict)
        pinned.append(vector)
    else:
        raise SystemExit('FAIL: no patch held after %d rounds' % args.rounds)

    # MAP THE PATCH TO THE KIT
    inputs, outputs = write_patch_module(gate, patch, out('eco_patch.v'))
    map_patch(out('eco_patch.v'), out('eco_patch.json'), out('map_patch.log'))
    added = splice(gate, patch, out('eco_patch.json'), args.prefix)
    removed = sweep(gate, idle)
    added = [name for name in added if name in gate.cells]

    # PROVE THE MAPPED PATCH AND WRITE IT
    verdict, vector, wrong = equiv.prove(gold_eco, gate, registers, out('proof_mapped'))
    print('mapped patch: proof %s%s' % (verdict, ' (%s)' % ', '.join(wrong) if wrong else ''))
    if verdict != 'EQUIVALENT':
        raise SystemExit('FAIL: the mapped patch was %s' % verdict)
    gate.to_json(out('patched.json'))
    tools.write_netlist(out('patched.json'), out('patched.v'), out('write_netlist.log'))
    patched_cells = collections.Counter(c['type'] for c in gate.cells.values())
    grown = []
    for bit, loads in gate.loads.items():
        before = base_loads.get(bit, 0)
        source = gate.driver.get(bit)
        if before and len(loads) > before and source and source[0] and not source[0].startswith(args.prefix + 'cell_'):
            grown.append({'net': gate_net_name(gate, bit), 'driver': source[0],
                          'type': gate.cells[source[0]]['type'], 'loads_before': before, 'loads_after': len(loads)})
    report = {
        'entry_points': substituted,
        'registers_rebuilt': rebuilt,
        'rounds': round_index + 1,
        'cells_added': len(added),
        'cells_added_by_type': dict(collections.Counter(gate.cells[n]['type'] for n in added)),
        'cells_removed': sum(removed.values()),
        'cells_removed_by_type': dict(removed),
        'drivers_with_more_loads': grown,
        'cells_before': sum(base_cells.values()),
        'cells_after': sum(patched_cells.values()),
        'patch_inputs': len(inputs),
        'patch_outputs': len(outputs),
        'notes': log,
    }
    json.dump(report, open(out('report.json'), 'w'), indent=1)
    print('entry points: %s' % ', '.join('%s (%d loads%s)' % (s['wire'], s['loads'], ', inverted' if s['inverted']
                                                              else '') for s in substituted))
    print('registers rebuilt: %s' % (', '.join(rebuilt) or 'none'))
    print('cells added %d, removed %d, drivers with more loads %d' % (len(added), sum(removed.values()), len(grown)))
    print('cells %d before, %d after' % (report['cells_before'], report['cells_after']))
    print('patched netlist %s' % out('patched.v'))


if __name__ == '__main__':
    main()
