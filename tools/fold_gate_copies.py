import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# clock gates and their gated clock nets
gate_pattern = re.compile(r'^\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);\n', re.S | re.M)
net_pattern = r'(\\\S+ |[^\s(),]+)'
gated_net = {}
copies = []
for match in gate_pattern.finditer(text):
    name = match.group(1).lstrip('\\')
    pin = re.search(r'\.GCLK\(\s*' + net_pattern + r'\s*\)', match.group(2))
    if pin is None:
        sys.exit(f'fold: clock gate {name} drives no net')
    gated_net[name] = pin.group(1).strip()
    if re.search(r'_copy\d+$', name):
        copies.append(match)

# each copy's gated clock becomes its original's
renamed = {}
for match in copies:
    name = match.group(1).lstrip('\\')
    original = re.sub(r'_copy\d+$', '', name)
    if original not in gated_net:
        sys.exit(f'fold: {name} has no original {original}')
    renamed[gated_net[name]] = gated_net[original]

# drop the copies
pieces = []
start = 0
for match in copies:
    pieces.append(text[start:match.start()])
    start = match.end()
pieces.append(text[start:])
text = ''.join(pieces)


# their loads move to the original's net
def rename(match):
    net = match.group(1).strip()
    if net not in renamed:
        return match.group(0)
    return '(' + renamed[net] + (' )' if renamed[net].startswith('\\') else ')')


text = re.sub(r'\(\s*' + net_pattern + r'\s*\)', rename, text)
lines = [line for line in text.split('\n')
         if not (line.strip().startswith('wire ') and line.strip()[5:].rstrip(';').strip() in renamed)]

# a copy's net left anywhere else would keep the copy's loads apart
tokens = set(re.findall(r'\\\S+|[\w$\[\].]+', '\n'.join(lines)))
left = sorted(net for net in renamed if net in tokens)
if left:
    sys.exit(f'fold: {len(left)} nets of copies still in use, such as {left[0]}')
open(target, 'w').write('\n'.join(lines))
print(f'fold: {len(copies)} clock gate copies folded into their originals')
