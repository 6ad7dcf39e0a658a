1i set core_period 850
