# Top coverage settings
