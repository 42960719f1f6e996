# Tile changes on the routed layout
