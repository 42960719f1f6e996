# Tile changes after placement
