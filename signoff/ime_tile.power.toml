# Tile power settings
