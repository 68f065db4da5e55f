# Copy of a netlist with one scan flop's SI tied high, which cuts its chain there
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
connections = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not connections:
    sys.exit(f"{source} has no SI connection")
cut = connections[len(connections) // 2]
instance = re.findall(r"\n\s*\w+\s+(\S+)\s*\(", text[:cut.start()])[-1]
print(f"{instance}: SI {cut.group(1).strip()} replaced by 1'b1")
open(target, "w").write(text[:cut.start()] + ".SI(1'b1)" + text[cut.end():])
