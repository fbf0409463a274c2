#!/usr/bin/env python3
"""Write run-time copies of the memory macros' Liberty views with their own power taken out.

The specification gives each macro's full-rate power for the drop analysis, and the sign-off adds that figure
to whatever the macro's view claims. The kit's views carry placeholder power (1.345 pJ on each clock edge
for every size, and 129 uW of leakage), so the copies keep every timing table and set internal power and
leakage to zero, which leaves the specification's figure as the macro's whole power.
"""

import re
import sys


def strip_power(text):
    values = re.compile(r'(values\s*\()([^)]*)(\))')

    def zero(match):
        numbers = re.sub(r'-?\d+(\.\d*)?([eE][-+]?\d+)?', '0', match.group(2))
        return match.group(1) + numbers + match.group(3)

    out = []
    depth = 0
    inside = None
    for line in text.splitlines(keepends=True):
        if inside is None and re.match(r'\s*internal_power\s*\(', line):
            inside = depth
        if inside is not None:
            line = values.sub(zero, line)
        depth += line.count('{') - line.count('}')
        if inside is not None and depth <= inside:
            inside = None
        out.append(line)
    text = ''.join(out)
    text, count = re.subn(r'^(\s*cell_leakage_power\s*:\s*)[-\d.eE+]+', r'\g<1>0', text, flags=re.M)
    if count != 1:
        sys.exit(f"macro_power_views: {count} cell_leakage_power lines, expected 1")
    return text


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: macro_power_views.py LIBERTY COPY [LIBERTY COPY]...")
    for source, copy in zip(sys.argv[1::2], sys.argv[2::2]):
        text = open(source).read()
        if 'internal_power' not in text:
            sys.exit(f"macro_power_views: no internal power in {source}")
        stripped = strip_power(text)
        if re.search(r'(rise|fall)_power[^{]*\{[^}]*values\s*\("[^"]*[1-9]', stripped):
            sys.exit(f"macro_power_views: power left in {copy}")
        open(copy, 'w').write(stripped)


if __name__ == '__main__':
    main()
