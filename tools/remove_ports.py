import re
import sys

netlist, output, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
header_end = text.index(";")
header = text[:header_end]
for port in ports:
    header, count = re.subn(r",\s*\b%s\b(?=\s*[,)])|\b%s\b\s*,\s*" % (port, port), "", header, count=1)
    if not count:
        sys.exit("%s: port %s not in the module header" % (netlist, port))
body = text[header_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        sys.exit("%s: no output declaration of %s" % (netlist, port))
open(output, "w").write(header + body)
