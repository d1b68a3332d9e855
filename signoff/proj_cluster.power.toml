# ============================================================================
# proj_cluster.power.toml : bump feed points, written by power_sources.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 29.20, 24.74], ["M9", 79.20, 24.74], ["M9", 129.20, 24.74], ["M9", 179.20, 24.74], ["M9", 229.20, 24.74], ["M9", 279.20, 24.74], ["M9", 329.20, 24.74], ["M9", 379.20, 24.74], ["M9", 429.20, 24.74], ["M9", 479.20, 24.74], ["M9", 529.20, 24.74],
    ["M9", 29.20, 74.74], ["M9", 79.20, 74.74], ["M9", 129.20, 74.74], ["M9", 179.20, 74.74], ["M9", 229.20, 74.74], ["M9", 279.20, 74.74], ["M9", 329.20, 74.74], ["M9", 379.20, 74.74], ["M9", 429.20, 74.74], ["M9", 479.20, 74.74], ["M9", 529.20, 74.74],
    ["M9", 29.20, 124.74], ["M9", 79.20, 124.74], ["M9", 129.20, 124.74], ["M9", 179.20, 124.74], ["M9", 229.20, 124.74], ["M9", 279.20, 124.74], ["M9", 329.20, 124.74], ["M9", 379.20, 124.74], ["M9", 429.20, 124.74], ["M9", 479.20, 124.74], ["M9", 529.20, 124.74],
    ["M9", 29.20, 174.74], ["M9", 79.20, 174.74], ["M9", 129.20, 174.74], ["M9", 179.20, 174.74], ["M9", 229.20, 174.74], ["M9", 279.20, 174.74], ["M9", 329.20, 174.74], ["M9", 379.20, 174.74], ["M9", 429.20, 174.74], ["M9", 479.20, 174.74], ["M9", 529.20, 174.74],
    ["M9", 29.20, 224.74], ["M9", 79.20, 224.74], ["M9", 129.20, 224.74], ["M9", 179.20, 224.74], ["M9", 229.20, 224.74], ["M9", 279.20, 224.74], ["M9", 329.20, 224.74], ["M9", 379.20, 224.74], ["M9", 429.20, 224.74], ["M9", 479.20, 224.74], ["M9", 529.20, 224.74],
    ["M9", 29.20, 274.74], ["M9", 79.20, 274.74], ["M9", 129.20, 274.74], ["M9", 179.20, 274.74], ["M9", 229.20, 274.74], ["M9", 279.20, 274.74], ["M9", 329.20, 274.74], ["M9", 379.20, 274.74], ["M9", 429.20, 274.74], ["M9", 479.20, 274.74], ["M9", 529.20, 274.74],
    ["M9", 29.20, 324.74], ["M9", 79.20, 324.74], ["M9", 129.20, 324.74], ["M9", 179.20, 324.74], ["M9", 229.20, 324.74], ["M9", 279.20, 324.74], ["M9", 329.20, 324.74], ["M9", 379.20, 324.74], ["M9", 429.20, 324.74], ["M9", 479.20, 324.74], ["M9", 529.20, 324.74],
]
sources.VSS = [
    ["M9", 4.20, 49.74], ["M9", 54.20, 49.74], ["M9", 104.20, 49.74], ["M9", 154.20, 49.74], ["M9", 204.20, 49.74], ["M9", 254.20, 49.74], ["M9", 304.20, 49.74], ["M9", 354.20, 49.74], ["M9", 404.20, 49.74], ["M9", 454.20, 49.74], ["M9", 504.20, 49.74], ["M9", 554.20, 49.74],
    ["M9", 4.20, 99.74], ["M9", 54.20, 99.74], ["M9", 104.20, 99.74], ["M9", 154.20, 99.74], ["M9", 204.20, 99.74], ["M9", 254.20, 99.74], ["M9", 304.20, 99.74], ["M9", 354.20, 99.74], ["M9", 404.20, 99.74], ["M9", 454.20, 99.74], ["M9", 504.20, 99.74], ["M9", 554.20, 99.74],
    ["M9", 4.20, 149.74], ["M9", 54.20, 149.74], ["M9", 104.20, 149.74], ["M9", 154.20, 149.74], ["M9", 204.20, 149.74], ["M9", 254.20, 149.74], ["M9", 304.20, 149.74], ["M9", 354.20, 149.74], ["M9", 404.20, 149.74], ["M9", 454.20, 149.74], ["M9", 504.20, 149.74], ["M9", 554.20, 149.74],
    ["M9", 4.20, 199.74], ["M9", 54.20, 199.74], ["M9", 104.20, 199.74], ["M9", 154.20, 199.74], ["M9", 204.20, 199.74], ["M9", 254.20, 199.74], ["M9", 304.20, 199.74], ["M9", 354.20, 199.74], ["M9", 404.20, 199.74], ["M9", 454.20, 199.74], ["M9", 504.20, 199.74], ["M9", 554.20, 199.74],
    ["M9", 4.20, 249.74], ["M9", 54.20, 249.74], ["M9", 104.20, 249.74], ["M9", 154.20, 249.74], ["M9", 204.20, 249.74], ["M9", 254.20, 249.74], ["M9", 304.20, 249.74], ["M9", 354.20, 249.74], ["M9", 404.20, 249.74], ["M9", 454.20, 249.74], ["M9", 504.20, 249.74], ["M9", 554.20, 249.74],
    ["M9", 4.20, 299.74], ["M9", 54.20, 299.74], ["M9", 104.20, 299.74], ["M9", 154.20, 299.74], ["M9", 204.20, 299.74], ["M9", 254.20, 299.74], ["M9", 304.20, 299.74], ["M9", 354.20, 299.74], ["M9", 404.20, 299.74], ["M9", 454.20, 299.74], ["M9", 504.20, 299.74], ["M9", 554.20, 299.74],
    ["M9", 4.20, 349.74], ["M9", 54.20, 349.74], ["M9", 104.20, 349.74], ["M9", 154.20, 349.74], ["M9", 204.20, 349.74], ["M9", 254.20, 349.74], ["M9", 304.20, 349.74], ["M9", 354.20, 349.74], ["M9", 404.20, 349.74], ["M9", 454.20, 349.74], ["M9", 504.20, 349.74], ["M9", 554.20, 349.74],
]
