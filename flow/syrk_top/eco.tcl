# Top changes after placement
