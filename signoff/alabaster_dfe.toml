# alabaster_dfe: top-level sign-off configuration

include = "signoff/alabaster_dfe.limits.toml"
design  = "design.json"

# Folder of the partition's views: the routed partition's, or the placed
# one's for CI's early run (-D views=build/dfe_channel/early)
[vars]
views = "build/dfe_channel"

[files]
synth = "build/alabaster_dfe/synth.v"
odb   = "build/alabaster_dfe/final.odb"
gds   = "build/alabaster_dfe/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/alabaster_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alabaster_dfe.shift.sdc"]

# Feed points: the flip-chip bumps over the M9 straps, each rail's bumps on
# every second strap of its own (43.2 um) and 50 um apart along it, the two
# rails offset by half a pitch each way. A 16 um bump covers 16 um of its
# strap, given as five points 4 um apart.
[power]
sources.VDD = [
    ["M9", 7.16, 17.0], ["M9", 7.16, 21.0], ["M9", 7.16, 25.0], ["M9", 7.16, 29.0], ["M9", 7.16, 33.0],
    ["M9", 7.16, 67.0], ["M9", 7.16, 71.0], ["M9", 7.16, 75.0], ["M9", 7.16, 79.0], ["M9", 7.16, 83.0],
    ["M9", 7.16, 117.0], ["M9", 7.16, 121.0], ["M9", 7.16, 125.0], ["M9", 7.16, 129.0], ["M9", 7.16, 133.0],
    ["M9", 7.16, 167.0], ["M9", 7.16, 171.0], ["M9", 7.16, 175.0], ["M9", 7.16, 179.0], ["M9", 7.16, 183.0],
    ["M9", 7.16, 217.0], ["M9", 7.16, 221.0], ["M9", 7.16, 225.0], ["M9", 7.16, 229.0], ["M9", 7.16, 233.0],
    ["M9", 50.36, 17.0], ["M9", 50.36, 21.0], ["M9", 50.36, 25.0], ["M9", 50.36, 29.0], ["M9", 50.36, 33.0],
    ["M9", 50.36, 67.0], ["M9", 50.36, 71.0], ["M9", 50.36, 75.0], ["M9", 50.36, 79.0], ["M9", 50.36, 83.0],
    ["M9", 50.36, 117.0], ["M9", 50.36, 121.0], ["M9", 50.36, 125.0], ["M9", 50.36, 129.0], ["M9", 50.36, 133.0],
    ["M9", 50.36, 167.0], ["M9", 50.36, 171.0], ["M9", 50.36, 175.0], ["M9", 50.36, 179.0], ["M9", 50.36, 183.0],
    ["M9", 50.36, 217.0], ["M9", 50.36, 221.0], ["M9", 50.36, 225.0], ["M9", 50.36, 229.0], ["M9", 50.36, 233.0],
    ["M9", 93.56, 17.0], ["M9", 93.56, 21.0], ["M9", 93.56, 25.0], ["M9", 93.56, 29.0], ["M9", 93.56, 33.0],
    ["M9", 93.56, 67.0], ["M9", 93.56, 71.0], ["M9", 93.56, 75.0], ["M9", 93.56, 79.0], ["M9", 93.56, 83.0],
    ["M9", 93.56, 117.0], ["M9", 93.56, 121.0], ["M9", 93.56, 125.0], ["M9", 93.56, 129.0], ["M9", 93.56, 133.0],
    ["M9", 93.56, 167.0], ["M9", 93.56, 171.0], ["M9", 93.56, 175.0], ["M9", 93.56, 179.0], ["M9", 93.56, 183.0],
    ["M9", 93.56, 217.0], ["M9", 93.56, 221.0], ["M9", 93.56, 225.0], ["M9", 93.56, 229.0], ["M9", 93.56, 233.0],
    ["M9", 136.76, 17.0], ["M9", 136.76, 21.0], ["M9", 136.76, 25.0], ["M9", 136.76, 29.0], ["M9", 136.76, 33.0],
    ["M9", 136.76, 67.0], ["M9", 136.76, 71.0], ["M9", 136.76, 75.0], ["M9", 136.76, 79.0], ["M9", 136.76, 83.0],
    ["M9", 136.76, 117.0], ["M9", 136.76, 121.0], ["M9", 136.76, 125.0], ["M9", 136.76, 129.0], ["M9", 136.76, 133.0],
    ["M9", 136.76, 167.0], ["M9", 136.76, 171.0], ["M9", 136.76, 175.0], ["M9", 136.76, 179.0], ["M9", 136.76, 183.0],
    ["M9", 136.76, 217.0], ["M9", 136.76, 221.0], ["M9", 136.76, 225.0], ["M9", 136.76, 229.0], ["M9", 136.76, 233.0],
    ["M9", 179.96, 17.0], ["M9", 179.96, 21.0], ["M9", 179.96, 25.0], ["M9", 179.96, 29.0], ["M9", 179.96, 33.0],
    ["M9", 179.96, 67.0], ["M9", 179.96, 71.0], ["M9", 179.96, 75.0], ["M9", 179.96, 79.0], ["M9", 179.96, 83.0],
    ["M9", 179.96, 117.0], ["M9", 179.96, 121.0], ["M9", 179.96, 125.0], ["M9", 179.96, 129.0], ["M9", 179.96, 133.0],
    ["M9", 179.96, 167.0], ["M9", 179.96, 171.0], ["M9", 179.96, 175.0], ["M9", 179.96, 179.0], ["M9", 179.96, 183.0],
    ["M9", 179.96, 217.0], ["M9", 179.96, 221.0], ["M9", 179.96, 225.0], ["M9", 179.96, 229.0], ["M9", 179.96, 233.0],
    ["M9", 223.16, 17.0], ["M9", 223.16, 21.0], ["M9", 223.16, 25.0], ["M9", 223.16, 29.0], ["M9", 223.16, 33.0],
    ["M9", 223.16, 67.0], ["M9", 223.16, 71.0], ["M9", 223.16, 75.0], ["M9", 223.16, 79.0], ["M9", 223.16, 83.0],
    ["M9", 223.16, 117.0], ["M9", 223.16, 121.0], ["M9", 223.16, 125.0], ["M9", 223.16, 129.0], ["M9", 223.16, 133.0],
    ["M9", 223.16, 167.0], ["M9", 223.16, 171.0], ["M9", 223.16, 175.0], ["M9", 223.16, 179.0], ["M9", 223.16, 183.0],
    ["M9", 223.16, 217.0], ["M9", 223.16, 221.0], ["M9", 223.16, 225.0], ["M9", 223.16, 229.0], ["M9", 223.16, 233.0],
    ["M9", 266.36, 17.0], ["M9", 266.36, 21.0], ["M9", 266.36, 25.0], ["M9", 266.36, 29.0], ["M9", 266.36, 33.0],
    ["M9", 266.36, 67.0], ["M9", 266.36, 71.0], ["M9", 266.36, 75.0], ["M9", 266.36, 79.0], ["M9", 266.36, 83.0],
    ["M9", 266.36, 117.0], ["M9", 266.36, 121.0], ["M9", 266.36, 125.0], ["M9", 266.36, 129.0], ["M9", 266.36, 133.0],
    ["M9", 266.36, 167.0], ["M9", 266.36, 171.0], ["M9", 266.36, 175.0], ["M9", 266.36, 179.0], ["M9", 266.36, 183.0],
    ["M9", 266.36, 217.0], ["M9", 266.36, 221.0], ["M9", 266.36, 225.0], ["M9", 266.36, 229.0], ["M9", 266.36, 233.0],
    ["M9", 309.56, 17.0], ["M9", 309.56, 21.0], ["M9", 309.56, 25.0], ["M9", 309.56, 29.0], ["M9", 309.56, 33.0],
    ["M9", 309.56, 67.0], ["M9", 309.56, 71.0], ["M9", 309.56, 75.0], ["M9", 309.56, 79.0], ["M9", 309.56, 83.0],
    ["M9", 309.56, 117.0], ["M9", 309.56, 121.0], ["M9", 309.56, 125.0], ["M9", 309.56, 129.0], ["M9", 309.56, 133.0],
    ["M9", 309.56, 167.0], ["M9", 309.56, 171.0], ["M9", 309.56, 175.0], ["M9", 309.56, 179.0], ["M9", 309.56, 183.0],
    ["M9", 309.56, 217.0], ["M9", 309.56, 221.0], ["M9", 309.56, 225.0], ["M9", 309.56, 229.0], ["M9", 309.56, 233.0],
    ["M9", 352.76, 17.0], ["M9", 352.76, 21.0], ["M9", 352.76, 25.0], ["M9", 352.76, 29.0], ["M9", 352.76, 33.0],
    ["M9", 352.76, 67.0], ["M9", 352.76, 71.0], ["M9", 352.76, 75.0], ["M9", 352.76, 79.0], ["M9", 352.76, 83.0],
    ["M9", 352.76, 117.0], ["M9", 352.76, 121.0], ["M9", 352.76, 125.0], ["M9", 352.76, 129.0], ["M9", 352.76, 133.0],
    ["M9", 352.76, 167.0], ["M9", 352.76, 171.0], ["M9", 352.76, 175.0], ["M9", 352.76, 179.0], ["M9", 352.76, 183.0],
    ["M9", 352.76, 217.0], ["M9", 352.76, 221.0], ["M9", 352.76, 225.0], ["M9", 352.76, 229.0], ["M9", 352.76, 233.0],
    ["M9", 395.96, 17.0], ["M9", 395.96, 21.0], ["M9", 395.96, 25.0], ["M9", 395.96, 29.0], ["M9", 395.96, 33.0],
    ["M9", 395.96, 67.0], ["M9", 395.96, 71.0], ["M9", 395.96, 75.0], ["M9", 395.96, 79.0], ["M9", 395.96, 83.0],
    ["M9", 395.96, 117.0], ["M9", 395.96, 121.0], ["M9", 395.96, 125.0], ["M9", 395.96, 129.0], ["M9", 395.96, 133.0],
    ["M9", 395.96, 167.0], ["M9", 395.96, 171.0], ["M9", 395.96, 175.0], ["M9", 395.96, 179.0], ["M9", 395.96, 183.0],
    ["M9", 395.96, 217.0], ["M9", 395.96, 221.0], ["M9", 395.96, 225.0], ["M9", 395.96, 229.0], ["M9", 395.96, 233.0],
    ["M9", 439.16, 17.0], ["M9", 439.16, 21.0], ["M9", 439.16, 25.0], ["M9", 439.16, 29.0], ["M9", 439.16, 33.0],
    ["M9", 439.16, 67.0], ["M9", 439.16, 71.0], ["M9", 439.16, 75.0], ["M9", 439.16, 79.0], ["M9", 439.16, 83.0],
    ["M9", 439.16, 117.0], ["M9", 439.16, 121.0], ["M9", 439.16, 125.0], ["M9", 439.16, 129.0], ["M9", 439.16, 133.0],
    ["M9", 439.16, 167.0], ["M9", 439.16, 171.0], ["M9", 439.16, 175.0], ["M9", 439.16, 179.0], ["M9", 439.16, 183.0],
    ["M9", 439.16, 217.0], ["M9", 439.16, 221.0], ["M9", 439.16, 225.0], ["M9", 439.16, 229.0], ["M9", 439.16, 233.0],
    ["M9", 482.36, 17.0], ["M9", 482.36, 21.0], ["M9", 482.36, 25.0], ["M9", 482.36, 29.0], ["M9", 482.36, 33.0],
    ["M9", 482.36, 67.0], ["M9", 482.36, 71.0], ["M9", 482.36, 75.0], ["M9", 482.36, 79.0], ["M9", 482.36, 83.0],
    ["M9", 482.36, 117.0], ["M9", 482.36, 121.0], ["M9", 482.36, 125.0], ["M9", 482.36, 129.0], ["M9", 482.36, 133.0],
    ["M9", 482.36, 167.0], ["M9", 482.36, 171.0], ["M9", 482.36, 175.0], ["M9", 482.36, 179.0], ["M9", 482.36, 183.0],
    ["M9", 482.36, 217.0], ["M9", 482.36, 221.0], ["M9", 482.36, 225.0], ["M9", 482.36, 229.0], ["M9", 482.36, 233.0],
]
sources.VSS = [
    ["M9", 26.68, 42.0], ["M9", 26.68, 46.0], ["M9", 26.68, 50.0], ["M9", 26.68, 54.0], ["M9", 26.68, 58.0],
    ["M9", 26.68, 92.0], ["M9", 26.68, 96.0], ["M9", 26.68, 100.0], ["M9", 26.68, 104.0], ["M9", 26.68, 108.0],
    ["M9", 26.68, 142.0], ["M9", 26.68, 146.0], ["M9", 26.68, 150.0], ["M9", 26.68, 154.0], ["M9", 26.68, 158.0],
    ["M9", 26.68, 192.0], ["M9", 26.68, 196.0], ["M9", 26.68, 200.0], ["M9", 26.68, 204.0], ["M9", 26.68, 208.0],
    ["M9", 26.68, 242.0], ["M9", 26.68, 246.0], ["M9", 26.68, 250.0], ["M9", 26.68, 254.0], ["M9", 26.68, 258.0],
    ["M9", 69.88, 42.0], ["M9", 69.88, 46.0], ["M9", 69.88, 50.0], ["M9", 69.88, 54.0], ["M9", 69.88, 58.0],
    ["M9", 69.88, 92.0], ["M9", 69.88, 96.0], ["M9", 69.88, 100.0], ["M9", 69.88, 104.0], ["M9", 69.88, 108.0],
    ["M9", 69.88, 142.0], ["M9", 69.88, 146.0], ["M9", 69.88, 150.0], ["M9", 69.88, 154.0], ["M9", 69.88, 158.0],
    ["M9", 69.88, 192.0], ["M9", 69.88, 196.0], ["M9", 69.88, 200.0], ["M9", 69.88, 204.0], ["M9", 69.88, 208.0],
    ["M9", 69.88, 242.0], ["M9", 69.88, 246.0], ["M9", 69.88, 250.0], ["M9", 69.88, 254.0], ["M9", 69.88, 258.0],
    ["M9", 113.08, 42.0], ["M9", 113.08, 46.0], ["M9", 113.08, 50.0], ["M9", 113.08, 54.0], ["M9", 113.08, 58.0],
    ["M9", 113.08, 92.0], ["M9", 113.08, 96.0], ["M9", 113.08, 100.0], ["M9", 113.08, 104.0], ["M9", 113.08, 108.0],
    ["M9", 113.08, 142.0], ["M9", 113.08, 146.0], ["M9", 113.08, 150.0], ["M9", 113.08, 154.0], ["M9", 113.08, 158.0],
    ["M9", 113.08, 192.0], ["M9", 113.08, 196.0], ["M9", 113.08, 200.0], ["M9", 113.08, 204.0], ["M9", 113.08, 208.0],
    ["M9", 113.08, 242.0], ["M9", 113.08, 246.0], ["M9", 113.08, 250.0], ["M9", 113.08, 254.0], ["M9", 113.08, 258.0],
    ["M9", 156.28, 42.0], ["M9", 156.28, 46.0], ["M9", 156.28, 50.0], ["M9", 156.28, 54.0], ["M9", 156.28, 58.0],
    ["M9", 156.28, 92.0], ["M9", 156.28, 96.0], ["M9", 156.28, 100.0], ["M9", 156.28, 104.0], ["M9", 156.28, 108.0],
    ["M9", 156.28, 142.0], ["M9", 156.28, 146.0], ["M9", 156.28, 150.0], ["M9", 156.28, 154.0], ["M9", 156.28, 158.0],
    ["M9", 156.28, 192.0], ["M9", 156.28, 196.0], ["M9", 156.28, 200.0], ["M9", 156.28, 204.0], ["M9", 156.28, 208.0],
    ["M9", 156.28, 242.0], ["M9", 156.28, 246.0], ["M9", 156.28, 250.0], ["M9", 156.28, 254.0], ["M9", 156.28, 258.0],
    ["M9", 199.48, 42.0], ["M9", 199.48, 46.0], ["M9", 199.48, 50.0], ["M9", 199.48, 54.0], ["M9", 199.48, 58.0],
    ["M9", 199.48, 92.0], ["M9", 199.48, 96.0], ["M9", 199.48, 100.0], ["M9", 199.48, 104.0], ["M9", 199.48, 108.0],
    ["M9", 199.48, 142.0], ["M9", 199.48, 146.0], ["M9", 199.48, 150.0], ["M9", 199.48, 154.0], ["M9", 199.48, 158.0],
    ["M9", 199.48, 192.0], ["M9", 199.48, 196.0], ["M9", 199.48, 200.0], ["M9", 199.48, 204.0], ["M9", 199.48, 208.0],
    ["M9", 199.48, 242.0], ["M9", 199.48, 246.0], ["M9", 199.48, 250.0], ["M9", 199.48, 254.0], ["M9", 199.48, 258.0],
    ["M9", 242.68, 42.0], ["M9", 242.68, 46.0], ["M9", 242.68, 50.0], ["M9", 242.68, 54.0], ["M9", 242.68, 58.0],
    ["M9", 242.68, 92.0], ["M9", 242.68, 96.0], ["M9", 242.68, 100.0], ["M9", 242.68, 104.0], ["M9", 242.68, 108.0],
    ["M9", 242.68, 142.0], ["M9", 242.68, 146.0], ["M9", 242.68, 150.0], ["M9", 242.68, 154.0], ["M9", 242.68, 158.0],
    ["M9", 242.68, 192.0], ["M9", 242.68, 196.0], ["M9", 242.68, 200.0], ["M9", 242.68, 204.0], ["M9", 242.68, 208.0],
    ["M9", 242.68, 242.0], ["M9", 242.68, 246.0], ["M9", 242.68, 250.0], ["M9", 242.68, 254.0], ["M9", 242.68, 258.0],
    ["M9", 285.88, 42.0], ["M9", 285.88, 46.0], ["M9", 285.88, 50.0], ["M9", 285.88, 54.0], ["M9", 285.88, 58.0],
    ["M9", 285.88, 92.0], ["M9", 285.88, 96.0], ["M9", 285.88, 100.0], ["M9", 285.88, 104.0], ["M9", 285.88, 108.0],
    ["M9", 285.88, 142.0], ["M9", 285.88, 146.0], ["M9", 285.88, 150.0], ["M9", 285.88, 154.0], ["M9", 285.88, 158.0],
    ["M9", 285.88, 192.0], ["M9", 285.88, 196.0], ["M9", 285.88, 200.0], ["M9", 285.88, 204.0], ["M9", 285.88, 208.0],
    ["M9", 285.88, 242.0], ["M9", 285.88, 246.0], ["M9", 285.88, 250.0], ["M9", 285.88, 254.0], ["M9", 285.88, 258.0],
    ["M9", 329.08, 42.0], ["M9", 329.08, 46.0], ["M9", 329.08, 50.0], ["M9", 329.08, 54.0], ["M9", 329.08, 58.0],
    ["M9", 329.08, 92.0], ["M9", 329.08, 96.0], ["M9", 329.08, 100.0], ["M9", 329.08, 104.0], ["M9", 329.08, 108.0],
    ["M9", 329.08, 142.0], ["M9", 329.08, 146.0], ["M9", 329.08, 150.0], ["M9", 329.08, 154.0], ["M9", 329.08, 158.0],
    ["M9", 329.08, 192.0], ["M9", 329.08, 196.0], ["M9", 329.08, 200.0], ["M9", 329.08, 204.0], ["M9", 329.08, 208.0],
    ["M9", 329.08, 242.0], ["M9", 329.08, 246.0], ["M9", 329.08, 250.0], ["M9", 329.08, 254.0], ["M9", 329.08, 258.0],
    ["M9", 372.28, 42.0], ["M9", 372.28, 46.0], ["M9", 372.28, 50.0], ["M9", 372.28, 54.0], ["M9", 372.28, 58.0],
    ["M9", 372.28, 92.0], ["M9", 372.28, 96.0], ["M9", 372.28, 100.0], ["M9", 372.28, 104.0], ["M9", 372.28, 108.0],
    ["M9", 372.28, 142.0], ["M9", 372.28, 146.0], ["M9", 372.28, 150.0], ["M9", 372.28, 154.0], ["M9", 372.28, 158.0],
    ["M9", 372.28, 192.0], ["M9", 372.28, 196.0], ["M9", 372.28, 200.0], ["M9", 372.28, 204.0], ["M9", 372.28, 208.0],
    ["M9", 372.28, 242.0], ["M9", 372.28, 246.0], ["M9", 372.28, 250.0], ["M9", 372.28, 254.0], ["M9", 372.28, 258.0],
    ["M9", 415.48, 42.0], ["M9", 415.48, 46.0], ["M9", 415.48, 50.0], ["M9", 415.48, 54.0], ["M9", 415.48, 58.0],
    ["M9", 415.48, 92.0], ["M9", 415.48, 96.0], ["M9", 415.48, 100.0], ["M9", 415.48, 104.0], ["M9", 415.48, 108.0],
    ["M9", 415.48, 142.0], ["M9", 415.48, 146.0], ["M9", 415.48, 150.0], ["M9", 415.48, 154.0], ["M9", 415.48, 158.0],
    ["M9", 415.48, 192.0], ["M9", 415.48, 196.0], ["M9", 415.48, 200.0], ["M9", 415.48, 204.0], ["M9", 415.48, 208.0],
    ["M9", 415.48, 242.0], ["M9", 415.48, 246.0], ["M9", 415.48, 250.0], ["M9", 415.48, 254.0], ["M9", 415.48, 258.0],
    ["M9", 458.68, 42.0], ["M9", 458.68, 46.0], ["M9", 458.68, 50.0], ["M9", 458.68, 54.0], ["M9", 458.68, 58.0],
    ["M9", 458.68, 92.0], ["M9", 458.68, 96.0], ["M9", 458.68, 100.0], ["M9", 458.68, 104.0], ["M9", 458.68, 108.0],
    ["M9", 458.68, 142.0], ["M9", 458.68, 146.0], ["M9", 458.68, 150.0], ["M9", 458.68, 154.0], ["M9", 458.68, 158.0],
    ["M9", 458.68, 192.0], ["M9", 458.68, 196.0], ["M9", 458.68, 200.0], ["M9", 458.68, 204.0], ["M9", 458.68, 208.0],
    ["M9", 458.68, 242.0], ["M9", 458.68, 246.0], ["M9", 458.68, 250.0], ["M9", 458.68, 254.0], ["M9", 458.68, 258.0],
    
    
]

# context SRAMs, one per channel
[[macro]]
name = "fakeram7_256x32"

# coefficient store; the kit ships no model of it
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# channel partition, hardened and placed eight times
[[macro]]
name   = "dfe_channel"
lef    = "$views/dfe_channel.lef"
gds    = "build/dfe_channel/final.gds"
lib    = { slow = "$views/dfe_channel_SS.lib", typical = "$views/dfe_channel_TT.lib", fast = "$views/dfe_channel_FF.lib" }
report = "build/signoff/dfe_channel/report.json"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added with the chains"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the block reset from outside, released by the two-stage synchronizer on clk_f"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan shift keeps the same synchronizer, which no chain passes through"

# Port budgets that the specification leaves to the team
[[timing.port]]
name      = "q_phase_*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
