import re
import sys


def fail(message):
    sys.exit('derive_sources: ' + message)


# Every afc_clock_gate becomes the enable of the registers on its gated clock, because the cell passes
# the edge exactly when its enable (or test enable) is high before it. An instance clocked by a gated
# clock becomes the module's _enabled variant, which takes the enable as a port.
def gates_to_enables(text):
    gate = re.compile(r'afc_clock_gate\s+\w+\s*\(\s*\.clock\s*\(([^()]*)\),\s*\.enable\s*\((.*?)\),\s*'
                      r'\.test_enable\s*\(([^()]*)\),\s*\.gated_clock\s*\(([^()]*)\)\s*\);', re.S)
    while True:
        match = gate.search(text)
        if not match:
            return text
        clock, enable, test, gated = (group.strip() for group in match.groups())
        condition = '(%s) | (%s)' % (enable, test)
        text = text[:match.start()] + text[match.end():]
        text, count = re.subn(r'always_ff @\(posedge %s\) begin' % re.escape(gated),
                              'always_ff @(posedge %s) if (%s) begin' % (clock, condition), text)
        port = re.compile(r'(\w+)(\s*(?:#\s*\([^;]*?\))?\s*\w+\s*\((?:(?!\);).)*?)\.(\w+)\s*\(\s*%s\s*\)'
                          % re.escape(gated), re.S)
        while True:
            use = port.search(text)
            if not use:
                break
            text = (text[:use.start()] + use.group(1) + '_enabled' + use.group(2)
                    + '.%s (%s), .enable (%s)' % (use.group(3), clock, condition) + text[use.end():])
            count += 1
        declaration = re.compile(r'logic\s+%s\s*;' % re.escape(gated))
        if count == 0 or re.search(r'\b%s\b' % re.escape(gated), declaration.sub('', text)):
            fail('gated clock %s is used otherwise' % gated)


def enabled_module(text):
    match = re.search(r'module\s+(\w+)', text)
    text = text[:match.start()] + 'module %s_enabled' % match.group(1) + text[match.end():]
    text, count = re.subn(r'\(\s*\n(\s*)input\s+logic(\s+)clk,', r'(\n\1input  logic\2enable,\n\1input  logic\2clk,',
                          text, count=1)
    if count != 1:
        fail('no clk port')
    return re.sub(r'always_ff @\(posedge clk\) begin', 'always_ff @(posedge clk) if (enable) begin', text)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail('expected once: ' + old)
    return text.replace(old, new)


# The other search takes the gold search's partial squares while its operand is valid, where both
# operands are equal, so that the solver never compares two multipliers.
def shared_squares(text):
    text = replace_once(text, 'module afc_prefix_search #(', 'module afc_prefix_search_shared #(')
    text = replace_once(text, '  output logic [31:0]                  prefix_imag\n);',
                        '  output logic [31:0]                  prefix_imag,\n'
                        '  input  logic                         shared_valid,\n'
                        '  input  logic [131:0]                 shared_parts\n);')
    for part, (low, width) in enumerate([(0, 33), (33, 33), (66, 32), (98, 32)]):
        text = replace_once(text, '  assign part_%d_next = root * digit_%d;' % (part, part),
                            '  assign part_%d_next = shared_valid ? shared_parts[%d +: %d] : root * digit_%d;'
                            % (part, low, width, part))
    return text


# Mutant 9 of the sign-off draw, which the timing run catches: bit 1 of wide_real stuck at 1 in the sum.
def caught_sum(text):
    text = replace_once(text, 'module afc_prefix_accumulator (', 'module afc_prefix_accumulator_caught (')
    return replace_once(text, 'sum_real   <= base_real + wide_real;', 'sum_real   <= base_real + (wide_real | 32\'d2);')


def main():
    kind, source, target = sys.argv[1:4]
    steps = {'enables': [gates_to_enables], 'enabled': [enabled_module], 'shared': [shared_squares],
             'caught': [caught_sum, gates_to_enables]}
    text = open(source).read()
    for step in steps[kind]:
        text = step(text)
    open(target, 'w').write(text)


main()
