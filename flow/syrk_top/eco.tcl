# Top changes on the routed layout
