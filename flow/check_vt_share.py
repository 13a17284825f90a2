import re
import sys

# SLVT SHARE OF INSTANCES
limit = 0.25
failed = False
for def_file in sys.argv[1:]:
    text = open(def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        print("FAIL %s has no COMPONENTS section" % def_file)
        failed = True
        continue
    masters = re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)) or not masters:
        print("FAIL %s lists %s components and %d were read" % (def_file, match.group(1), len(masters)))
        failed = True
        continue
    slvt = sum(1 for master in masters if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(masters)
    verdict = "PASS" if share <= limit else "FAIL"
    failed = failed or share > limit
    print("%s SLVT %d of %d instances, %.2f%% (at most %.0f%%) %s"
          % (verdict, slvt, len(masters), 100 * share, 100 * limit, def_file))
if len(sys.argv) < 2:
    print("FAIL no DEF given")
    failed = True
sys.exit(1 if failed else 0)
