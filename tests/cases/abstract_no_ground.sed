# expect: no GROUND pin
s/USE GROUND/USE SIGNAL/
