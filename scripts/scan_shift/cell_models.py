import pathlib
import re
import sys

# the kit ships behavioural models of its RVT cells only; the LVT and SLVT
# cells have the same function, so their models are the RVT ones renamed
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
flavours = ["R", "L", "SL"]

kit_files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
if len(kit_files) < 5:
    sys.exit(f"cell models: expected five kit files in {source}, found {len(kit_files)}")

modules = 0
with open(target, "w") as output:
    for path in kit_files:
        text = path.read_text()
        for flavour in flavours:
            renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            output.write(renamed)
            output.write("\n")
            modules += len(re.findall(r"^\s*module\s", renamed, re.M))

    # physical cells without ports
    for name in ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
        for flavour in flavours:
            output.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
            modules += 1

print(f"cell models: {modules} modules from {len(kit_files)} kit files in {target}")
