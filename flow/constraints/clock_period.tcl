# functional period in ps, read by the functional SDC and by synthesis
# design.json's clock entry gives the same period in ns for the bench
set clock_period_ps 1000
