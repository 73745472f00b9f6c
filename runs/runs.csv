run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,area (um2),utilization (%),record
slice-place-1,sf_slice,placed,+40.3,0,+16.7,0.099 (placement),not run,9860,54,placement.rst
top-place-1,snoop_filter,placed,-616.6,-1836100,-0.8,not read,not run,,80,placement.rst
top-place-2,snoop_filter,placed,-309.7,-4718,not read,not read,not run,,,placement.rst
top-place-3,snoop_filter,placed,-88.1,-142.6,not read,not read,not run,,,placement.rst
slice-place-4,sf_slice,placed,+196.5,0,+16.9,0.099 (placement),not run,10062,54.2,placement.rst
top-place-4,snoop_filter,placed,-11.3,-21.2,-7.6,0.099 (placement),not run,157216,81,placement.rst
