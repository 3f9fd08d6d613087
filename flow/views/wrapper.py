# a netlist of one instance of a level's timing view, with the level's ports
import re
import sys

netlist, module, out = sys.argv[1:4]
text = open(netlist).read()
header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()" % re.escape(module),
                   text, re.S | re.M)
if not header:
    sys.exit("module %s not found in %s" % (module, netlist))
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(2), re.M)
if not declarations:
    sys.exit("no port declarations in %s" % netlist)

lines = ["module %s_view (%s);" % (module, ", ".join(name for _, _, name in declarations))]
lines += ["  %s %s%s;" % (kind, (size + " ") if size else "", name) for kind, size, name in declarations]
lines.append("  %s u_view (" % module)
lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in declarations))
lines.append("  );")
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
print("%s: %d ports" % (out, len(declarations)))
