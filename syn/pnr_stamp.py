import os
import time

# nextpnr-ecp5 runs this file before placement and again before routing
path = os.environ["PNR_TIME_FILE"]
with open(path) as times:
    stage = "route_start" if "place_start" in times.read() else "place_start"
with open(path, "a") as times:
    times.write(f"{stage} {time.time() - float(os.environ['PNR_START']):.1f}\n")
