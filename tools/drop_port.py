import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end])
header = re.sub(r",\s*$", "", header.rstrip())
body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, text[header_end:])
if count != 1:
    sys.exit("port %s not declared once as an output" % port)
sys.stdout.write(header + body)
