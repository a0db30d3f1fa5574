# Top power settings
