import functools
import json
import os
import random
import re
import subprocess

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
PDK_ROOT = os.environ.get('PDK_ROOT', '/opt/pdk')
KIT_LIB = FLOW_HOME + '/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
SRAM_LIB = PDK_ROOT + '/ihp-sg13g2/libs.ref/sg13g2_sram/lib'
MACROS = ['RM_IHPSG13_1P_256x64_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_256x48_c2_bm_bist',
          'RM_IHPSG13_1P_1024x32_c2_bm_bist', 'RM_IHPSG13_1P_1024x16_c2_bm_bist']
DONT_USE = ['sg13g2_lgcp_1', 'sg13g2_sighold', 'sg13g2_slgcp_1', 'sg13g2_dfrbp_2']

# yosys gate functions, on Python integers that hold one bit of many vectors
GENERIC = {
    '$_BUF_': ('Y', 'A'),
    '$_NOT_': ('Y', '~A'),
    '$_AND_': ('Y', 'A & B'),
    '$_NAND_': ('Y', '~(A & B)'),
    '$_OR_': ('Y', 'A | B'),
    '$_NOR_': ('Y', '~(A | B)'),
    '$_XOR_': ('Y', 'A ^ B'),
    '$_XNOR_': ('Y', '~(A ^ B)'),
    '$_ANDNOT_': ('Y', 'A & ~B'),
    '$_ORNOT_': ('Y', 'A | ~B'),
    '$_MUX_': ('Y', '(A & ~S) | (B & S)'),
    '$_NMUX_': ('Y', '~((A & ~S) | (B & S))'),
    '$_AOI3_': ('Y', '~((A & B) | C)'),
    '$_OAI3_': ('Y', '~((A | B) & C)'),
    '$_AOI4_': ('Y', '~((A & B) | (C & D))'),
    '$_OAI4_': ('Y', '~((A | B) & (C | D))'),
}

FLOP = re.compile(r'^(\$_DFF|\$_SDFF|\$_DFFE|sg13g2_s?dfrbpq?_|sg13g2_dfrbp_)')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_')
FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$')


def biased_random(rng, width):
    """Half the vectors are fair coins, the rest lean to 0 or 1 so that rare sums and ties come up."""
    eighth = width // 8
    lanes = rng.getrandbits(width) & ((1 << (4 * eighth)) - 1)
    sparse = lambda n: functools.reduce(lambda a, b: a & b, [rng.getrandbits(eighth) for _ in range(n)])
    dense = lambda n: sparse(n) ^ ((1 << eighth) - 1)
    for k, part in enumerate((sparse(4), dense(4), sparse(8), dense(8))):
        lanes |= part << ((4 + k) * eighth)
    return lanes


def run(cmd, log):
    with open(log, 'w') as out:
        result = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit('failed (%d): %s, see %s' % (result.returncode, ' '.join(cmd), log))


def liberty_reads():
    lines = ['read_liberty -lib %s' % KIT_LIB]
    lines += ['read_liberty -lib %s/%s_slow_1p08V_125C.lib' % (SRAM_LIB, m) for m in MACROS]
    return lines


def parse_liberty(path=KIT_LIB):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def block(text, start):
    depth = 1
    i = start
    while depth:
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
        i += 1
    return text[start:i]


def liberty_expression(function):
    if function.strip() in ('0', '1'):
        return 'MASK' if function.strip() == '1' else '0'
    expr = function.replace('*', '&').replace('+', '|').replace('!', '~')
    return re.sub(r"(\w+)'", r'(~\1)', expr)


class Design:
    """A flat module read from yosys JSON. Nets are yosys bit numbers, constants are '0' and '1'."""

    def __init__(self, path, liberty, aliases=()):
        data = json.load(open(path))
        top = [name for name, module in data['modules'].items() if module.get('attributes', {}).get('top')]
        name = top[0] if top else [n for n, m in data['modules'].items()
                                    if not m.get('attributes', {}).get('blackbox')][0]
        module = data['modules'][name]
        self.name = name
        self.liberty = liberty
        self.ports = module['ports']
        self.netnames = module['netnames']
        self.cells = {}
        for cell_name, cell in module['cells'].items():
            if cell['type'] in ('$scopeinfo', '$print', '$check'):
                continue
            directions = dict(cell.get('port_directions', {}))
            for pin in cell['connections']:
                if pin not in directions:
                    directions[pin] = self.direction(cell['type'], pin)
            self.cells[cell_name] = {'type': cell['type'], 'conn': cell['connections'], 'dir': directions}
        self.aliases = list(aliases)
        self.canon = {}
        # The kit has no set flop, so the flow keeps a register that resets to 1 inverted in a
        # resetting flop. Its cell name keeps the type it had, and its value is the other way up.
        self.inverted = {name for name, cell in self.cells.items()
                         if cell['type'].startswith('sg13g2_') and re.search(r'\$_DFF_[PN]+1_$', name)}
        self.next_bit = 1 + max([b for n in self.netnames.values() for b in n['bits'] if isinstance(b, int)] +
                                [b for c in self.cells.values() for bits in c['conn'].values()
                                 for b in bits if isinstance(b, int)])
        self.index()

    def direction(self, ctype, pin):
        if ctype in GENERIC:
            return 'output' if pin == 'Y' else 'input'
        if ctype.startswith('$_') and 'DFF' in ctype:
            return 'output' if pin == 'Q' else 'input'
        info = self.liberty.get(ctype, {}).get(pin)
        return info[0] if info else 'input'

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell['conn'].items():
                for i, bit in enumerate(bits):
                    if cell['dir'][pin] == 'output':
                        self.driver[bit] = (name, pin, i)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, i))
        for port, info in self.ports.items():
            for i, bit in enumerate(info['bits']):
                if info['direction'] == 'input':
                    self.driver[bit] = ('', port, i)
                else:
                    self.loads.setdefault(bit, []).append(('', port, i))
        self._order = None

    def new_net(self):
        self.next_bit += 1
        return self.next_bit

    def key(self, cell_name):
        key = FLOP_SUFFIX.sub('', cell_name)
        for old, new in self.aliases:
            key = key.replace(old, new)
        return key

    def wire_name(self, name):
        for old, new in self.aliases:
            name = name.replace(old, new)
        return name

    def is_flop(self, name):
        return bool(FLOP.match(self.cells[name]['type']))

    def flops(self):
        return {self.canon.get(name, self.key(name)): name for name in self.cells if self.is_flop(name)}

    def is_clock_gate(self, name):
        return bool(CLOCK_GATE.match(self.cells[name]['type']))

    def points(self):
        """Every state input by key: the D pin of each register and the enable pin of each clock gate."""
        points = {key: (name, 'D') for key, name in self.flops().items()}
        for name in self.cells:
            if self.is_clock_gate(name):
                points['gate:' + self.wire_name(name)] = (name, 'GATE')
        return points

    def flop_names(self):
        """Every name of every register bit: its cell and each wire on its output."""
        by_bit = {}
        for name, info in self.netnames.items():
            if info.get('hide_name'):
                continue
            wire = self.wire_name(name)
            for i, bit in enumerate(info['bits']):
                by_bit.setdefault(bit, []).append('%s[%d]' % (wire, i))
                if len(info['bits']) == 1:
                    by_bit[bit].append(wire)
        names = {}
        for name in self.cells:
            # A flop with nothing on its output, such as a spare, holds none of the design's state.
            if self.is_flop(name) and self.cells[name]['conn'].get('Q'):
                q = self.cells[name]['conn']['Q'][0]
                names[name] = [self.key(name)] + by_bit.get(q, [])
        return names

    def function(self, ctype, pin):
        if ctype in GENERIC:
            return GENERIC[ctype][1]
        info = self.liberty.get(ctype, {}).get(pin)
        if info and info[1] and not self.is_sequential_type(ctype):
            return liberty_expression(info[1])
        return None

    def is_sequential_type(self, ctype):
        return bool(FLOP.match(ctype)) or bool(re.match(r'sg13g2_(s?lgcp|dl[hl])', ctype))

    def combinational(self, name):
        cell = self.cells[name]
        outputs = [p for p, d in cell['dir'].items() if d == 'output']
        return bool(outputs) and all(self.function(cell['type'], p) is not None for p in outputs)

    def order(self):
        if self._order is not None:
            return self._order
        comb = [n for n in self.cells if self.combinational(n)]
        pending = {}
        users = {}
        for name in comb:
            cell = self.cells[name]
            deps = set()
            for pin, bits in cell['conn'].items():
                if cell['dir'][pin] != 'input':
                    continue
                for bit in bits:
                    source = self.driver.get(bit)
                    if source and source[0] and self.combinational(source[0]):
                        deps.add(source[0])
            pending[name] = len(deps)
            for dep in deps:
                users.setdefault(dep, []).append(name)
        ready = [n for n in comb if pending[n] == 0]
        out = []
        while ready:
            name = ready.pop()
            out.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(out) != len(comb):
            raise SystemExit('%s: combinational loop, %d of %d cells ordered' % (self.name, len(out), len(comb)))
        self._order = out
        return out

    def source_key(self, bit):
        """Name of a value that both designs share: a flop output, a port or a macro pin."""
        source = self.driver.get(bit)
        if source is None:
            return None
        name, pin, i = source
        if name == '':
            return 'port:%s[%d]' % (pin, i)
        if self.is_flop(name):
            return 'flop:' + self.canon.get(name, self.key(name))
        return 'cell:%s.%s[%d]' % (self.wire_name(name), pin, i)

    def simulate(self, width, seed, fixed=None, pinned=()):
        """Random values on every source, the same for the same source name in any design. Lane i takes
        the values of pinned[i] where it names a source."""
        mask = (1 << width) - 1
        value = {'0': 0, '1': mask, 'x': 0, 'z': 0}
        fixed = fixed or {}
        for bit, (name, pin, i) in self.driver.items():
            if name and self.combinational(name):
                continue
            key = self.source_key(bit)
            if key in fixed:
                value[bit] = fixed[key] & mask
            else:
                value[bit] = biased_random(random.Random('%d:%s' % (seed, key)), width)
            for lane, vector in enumerate(pinned):
                if key in vector:
                    value[bit] = (value[bit] & ~(1 << lane)) | (vector[key] << lane)
            if name in self.inverted:
                value[bit] ^= mask
        code = {}
        for name in self.order():
            cell = self.cells[name]
            env = {pin: value.get(bits[0], 0) for pin, bits in cell['conn'].items() if cell['dir'][pin] == 'input'}
            env['MASK'] = mask
            for pin, bits in cell['conn'].items():
                if cell['dir'][pin] != 'output':
                    continue
                ident = (cell['type'], pin)
                if ident not in code:
                    code[ident] = compile(self.function(cell['type'], pin), cell['type'], 'eval')
                value[bits[0]] = eval(code[ident], {}, env) & mask
        return value

    def to_json(self, path):
        cells = {}
        for name, cell in self.cells.items():
            cells[name] = {'hide_name': 0, 'type': cell['type'], 'parameters': {}, 'attributes': {},
                           'port_directions': cell['dir'], 'connections': cell['conn']}
        netnames = dict(self.netnames)
        module = {'attributes': {'top': '00000000000000000000000000000001'}, 'ports': self.ports,
                  'cells': cells, 'netnames': netnames}
        json.dump({'creator': 'eco', 'modules': {self.name: module}}, open(path, 'w'))


def read_netlist(verilog, json_path, log):
    script = liberty_reads() + ['read_verilog %s' % verilog, 'hierarchy -top nsg', 'write_json %s' % json_path]
    run(['yosys', '-q', '-p', '; '.join(script)], log)


def write_netlist(json_path, verilog, log):
    script = liberty_reads() + ['read_json %s' % json_path, 'hierarchy -top nsg',
                                'write_verilog -noattr -nohex -nodec %s' % verilog]
    run(['yosys', '-q', '-p', '; '.join(script)], log)


def elaborate(files, json_path, log, defines=()):
    """The RTL in plain gates, with every register named after its wire as the flow names it."""
    script = liberty_reads() + [
        'read_slang -D SYNTHESIS ' + ''.join('-D %s ' % define for define in defines)
        + '--compat=vcs --ignore-assertions --top nsg ' + ' '.join(files),
        'hierarchy -top nsg',
        'synth -flatten -top nsg -noabc',
        'dffunmap',
        'rename -wire',
        'opt_clean',
        'write_json %s' % json_path]
    run(['yosys', '-q', '-p', '; '.join(script)], log)


def match_flops(gate, gold):
    """Names the registers of gold as the netlist names them. Returns the bits left without a partner.
    Cell names are tried first, then the names of the wires on their outputs."""
    gold_names = gold.flop_names()
    gate_names = gate.flop_names()
    gold.canon = {}
    taken = {}
    partner = {}
    for rank in range(3):
        gold_by_name = {}
        for cell, names in gold_names.items():
            if cell in taken:
                continue
            for name in (names[:1] if rank == 0 else names):
                gold_by_name.setdefault(name, cell)
        for cell, names in gate_names.items():
            if cell in partner:
                continue
            for name in (names[:1] if rank < 2 else names):
                found = gold_by_name.get(name)
                if found is not None and found not in taken:
                    taken[found] = cell
                    partner[cell] = found
                    break
    for found, cell in taken.items():
        gold.canon[found] = gate.key(cell)
    for cell in gold_names:
        if cell not in taken:
            gold.canon[cell] = 'gold-only:' + gold.key(cell)
    return ([gate.key(c) for c in gate_names if c not in partner],
            [gold.key(c) for c in gold_names if c not in taken])


def next_state(design, value, cell, mask):
    """Value of the register at its D pin, the right way up, or of a clock gate at its enable."""
    d = design.cells[cell]['conn']['GATE' if design.is_clock_gate(cell) else 'D'][0]
    v = value.get(d, 0) if d not in ('0', '1') else (mask if d == '1' else 0)
    return v ^ mask if cell in design.inverted else v


def merge_duplicates(gate, gold, width, seed):
    """A register that gold keeps twice and the netlist once gets the name of its twin."""
    mask = (1 << width) - 1
    for _ in range(3):
        value = gold.simulate(width, seed)
        by_state = {}
        for cell in gold.flop_names():
            if not gold.canon.get(cell, '').startswith('gold-only:'):
                by_state.setdefault((next_state(gold, value, cell, mask), gold.cells[cell]['type']), cell)
        merged = 0
        for cell in gold.flop_names():
            if gold.canon.get(cell, '').startswith('gold-only:'):
                twin = by_state.get((next_state(gold, value, cell, mask), gold.cells[cell]['type']))
                if twin is not None:
                    gold.canon[cell] = gold.canon[twin]
                    merged += 1
        if not merged:
            break
    return [gold.key(c) for c in gold.flop_names() if gold.canon.get(c, '').startswith('gold-only:')]
