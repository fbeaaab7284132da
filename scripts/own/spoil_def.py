import re
import sys

# writes a broken copy of a placed DEF that each layout check must reject
mode, source, target = sys.argv[1:4]
text = open(source).read()

if mode == "outline":
    # the die doubles in both directions, and the notch moves out to its new corner
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    if not die:
        sys.exit("no rectangular DIEAREA")
    width, height = int(die.group(1)), int(die.group(2))
    text = text.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {2 * width} {2 * height} ) ;")
    text, count = re.subn(rf"RECT \( (\d+) (\d+) \) \( {width} {height} \)",
                          lambda m: f"RECT ( {int(m.group(1)) + width} {int(m.group(2)) + height} ) ( {2 * width} {2 * height} )",
                          text)
elif mode == "slvt":
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    components, count = re.subn(r"(- \S+ \w+)_ASAP7_75t_[RL]\b", r"\1_ASAP7_75t_SL", text[start:end])
    text = text[:start] + components + text[end:]
elif mode == "ungate":
    # every load of a clock gate output moves onto the clock port net
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    nets = text[start:end].split(" ;\n")
    gated = [i for i, net in enumerate(nets) if re.search(r"\( \S+ GCLK \)", net)]
    clock = next(i for i, net in enumerate(nets) if re.match(r"\s*- clk \( PIN clk \)", net))
    moved = []
    for i in gated:
        head, *pins = re.findall(r"- \S+|\( \S+ \S+ \)", nets[i])
        moved += [pin for pin in pins if not pin.endswith(" GCLK )")]
        nets[i] = f"{head} " + " ".join(pin for pin in pins if pin.endswith(" GCLK )"))
    nets[clock] = nets[clock].replace("( PIN clk )", "( PIN clk ) " + " ".join(moved), 1)
    count = len(moved)
    text = text[:start] + " ;\n".join(nets) + text[end:]
else:
    sys.exit(f"unknown mode {mode}")

if count == 0:
    sys.exit(f"{mode}: nothing changed in {source}")
open(target, "w").write(text)
print(f"{mode}: {count} changes written to {target}")
