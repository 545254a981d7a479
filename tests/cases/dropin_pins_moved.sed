# view: .pins.csv
# expect: pin order: pin in_valid differs
s/^in_valid,INPUT,SIGNAL,west,1,M4,0.042,172.380$/in_valid,INPUT,SIGNAL,west,1,M4,0.042,172.620/
