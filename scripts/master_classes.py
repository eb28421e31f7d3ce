# Classes of the nets that the worst masters drive
import collections
import runpy
import sys

sys.argv = ["spine_cuts.py", "build/l2x_slice/5_2_route.odb"]
result = runpy.run_path("scripts/spine_cuts.py")
block, net_class, region_of, scale = result["block"], result["net_class"], result["region_of"], result["scale"]
masters = ["OA33x2_ASAP7_75t_L", "AO221x1_ASAP7_75t_L", "AO221x1_ASAP7_75t_SL", "AO32x1_ASAP7_75t_L",
           "BUFx24_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L"]
for master in masters:
    classes = collections.Counter()
    for instance in block.getInsts():
        if instance.getMaster().getName() != master:
            continue
        for iterm in instance.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                classes[net_class.get(iterm.getNet().getName(), "unknown")] += 1
    print(master, classes.most_common(4))
