import sys

# a 20 um core whose M7 straps take about 37% of the tracks and M6 straps about 16%
lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mcr ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( 21728 21080 ) ;"]
for row in range(74):
    orientation = "N" if row % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{row} asap7sc7p5t 864 {1080 + 270 * row} {orientation} DO 370 BY 1 STEP 54 0 ;")

lines.append("SPECIALNETS 2 ;")
for net, use, offset in (("VDD", "POWER", 0), ("VSS", "GROUND", 864)):
    lines.append(f"    - {net} ( * {net} ) + USE {use}")
    keyword = "+ ROUTED"
    for x in range(1728 + offset, 20000, 3456):
        lines.append(f"      {keyword} M7 544 + SHAPE STRIPE ( {x} 1080 ) ( {x} 21060 )")
        keyword = "NEW"
    for y in range(2160 + offset, 20000, 4320):
        lines.append(f"      NEW M6 288 + SHAPE STRIPE ( 864 {y} ) ( 20844 {y} )")
    lines[-1] += " ;"
lines += ["END SPECIALNETS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
