# Tile coverage settings
