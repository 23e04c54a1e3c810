run,check,status,seconds
signoff-d1a0421,lock,pass,0.0
signoff-d1a0421,frozen,n/a,0.0
signoff-d1a0421,rebuilt,n/a,0.0
signoff-d1a0421,levels,n/a,0.0
signoff-d1a0421,goals,pass,0.0
signoff-d1a0421,faults,n/a,0.0
signoff-d1a0421,record,n/a,0.0
signoff-d1a0421,antenna,n/a,19.2
signoff-d1a0421,design,pass,32.2
signoff-d1a0421,placement,pass,33.3
signoff-d1a0421,size,pass,41.1
signoff-d1a0421,structure,pass,51.3
signoff-d1a0421,grid,pass,56.2
signoff-d1a0421,equiv,pass,113.3
signoff-d1a0421,crossings,pass,155.7
signoff-d1a0421,lvs,pass,377.0
signoff-d1a0421,bench,pass,402.3
signoff-d1a0421,coverage,pass,441.8
signoff-d1a0421,parasitics,pass,589.7
signoff-d1a0421,electrical,pass,590.0
signoff-d1a0421,corners,pass,591.5
signoff-d1a0421,slack,pass,592.3
signoff-d1a0421,macros,pass,782.0
signoff-d1a0421,power,pass,872.6
signoff-d1a0421,rtl,pass,888.0
signoff-d1a0421,ir,pass,1032.1
signoff-d1a0421,routing,pass,1051.0
signoff-d1a0421,gatesim,pass,1095.2
signoff-d1a0421,drc,pass,1100.0
signoff-d1a0421,mutants,pass,1282.7
signoff-d1a0421,exceptions,pass,1851.9
signoff-d1a0421,clocks,pass,1852.3
signoff-d1a0421,constrained,pass,1852.4
signoff-d1a0421,sdc,pass,1853.5
release-c1446c0,lock,pass,0.0
release-c1446c0,frozen,n/a,0.0
release-c1446c0,rebuilt,n/a,0.0
release-c1446c0,levels,n/a,0.0
release-c1446c0,goals,pass,0.0
release-c1446c0,faults,n/a,0.0
release-c1446c0,record,pass,0.0
release-c1446c0,antenna,n/a,18.7
release-c1446c0,placement,pass,34.1
release-c1446c0,size,pass,35.3
release-c1446c0,design,pass,36.0
release-c1446c0,structure,pass,49.2
release-c1446c0,grid,pass,54.1
release-c1446c0,crossings,pass,123.8
release-c1446c0,macros,pass,422.6
release-c1446c0,lvs,pass,432.3
release-c1446c0,equiv,pass,432.9
release-c1446c0,coverage,pass,521.8
release-c1446c0,electrical,pass,598.7
release-c1446c0,parasitics,pass,603.3
release-c1446c0,corners,pass,609.5
release-c1446c0,slack,pass,611.5
release-c1446c0,bench,pass,732.2
release-c1446c0,rtl,pass,939.1
release-c1446c0,routing,pass,989.3
release-c1446c0,power,pass,1076.9
release-c1446c0,gatesim,pass,1121.5
release-c1446c0,ir,pass,1243.4
release-c1446c0,drc,pass,1336.4
release-c1446c0,mutants,pass,1511.5
release-c1446c0,exceptions,pass,2150.6
release-c1446c0,clocks,pass,2151.5
release-c1446c0,constrained,pass,2151.7
release-c1446c0,sdc,pass,2152.9
signoff-0bcd151,lock,pass,0.0
signoff-0bcd151,frozen,n/a,0.0
signoff-0bcd151,rebuilt,n/a,0.0
signoff-0bcd151,levels,n/a,0.0
signoff-0bcd151,goals,pass,0.0
signoff-0bcd151,faults,n/a,0.0
signoff-0bcd151,record,n/a,0.0
signoff-0bcd151,antenna,n/a,20.5
signoff-0bcd151,placement,pass,36.6
signoff-0bcd151,design,pass,37.8
signoff-0bcd151,size,pass,43.2
signoff-0bcd151,structure,pass,56.8
signoff-0bcd151,grid,pass,65.5
signoff-0bcd151,equiv,pass,108.3
signoff-0bcd151,crossings,pass,197.7
signoff-0bcd151,lvs,pass,349.6
signoff-0bcd151,bench,pass,393.1
signoff-0bcd151,parasitics,pass,422.8
signoff-0bcd151,electrical,pass,423.9
signoff-0bcd151,corners,pass,426.8
signoff-0bcd151,slack,pass,428.1
signoff-0bcd151,coverage,pass,503.1
signoff-0bcd151,macros,pass,731.9
signoff-0bcd151,power,pass,981.8
signoff-0bcd151,rtl,pass,1010.8
signoff-0bcd151,ir,pass,1181.8
signoff-0bcd151,gatesim,pass,1256.0
signoff-0bcd151,routing,pass,1367.2
signoff-0bcd151,drc,pass,1391.4
signoff-0bcd151,mutants,pass,1596.3
signoff-0bcd151,exceptions,pass,2062.4
signoff-0bcd151,clocks,pass,2063.5
signoff-0bcd151,constrained,pass,2063.6
signoff-0bcd151,sdc,pass,2064.7
metal-eco-0bcd151,lock,pass,0.0
metal-eco-0bcd151,rebuilt,n/a,0.0
metal-eco-0bcd151,levels,n/a,0.0
metal-eco-0bcd151,goals,pass,0.0
metal-eco-0bcd151,faults,n/a,0.0
metal-eco-0bcd151,record,n/a,0.0
metal-eco-0bcd151,antenna,n/a,28.7
metal-eco-0bcd151,design,pass,49.3
metal-eco-0bcd151,placement,pass,57.3
metal-eco-0bcd151,size,pass,69.7
metal-eco-0bcd151,grid,pass,78.7
metal-eco-0bcd151,structure,pass,81.8
metal-eco-0bcd151,equiv,pass,289.2
metal-eco-0bcd151,crossings,pass,341.8
metal-eco-0bcd151,frozen,pass,354.9
metal-eco-0bcd151,lvs,pass,530.3
metal-eco-0bcd151,macros,pass,549.7
metal-eco-0bcd151,bench,pass,599.5
metal-eco-0bcd151,parasitics,pass,621.6
metal-eco-0bcd151,electrical,pass,622.1
metal-eco-0bcd151,corners,pass,626.5
metal-eco-0bcd151,slack,pass,626.5
metal-eco-0bcd151,coverage,pass,658.2
metal-eco-0bcd151,rtl,pass,1170.0
metal-eco-0bcd151,gatesim,pass,1279.5
metal-eco-0bcd151,power,pass,1306.6
metal-eco-0bcd151,routing,pass,1414.1
metal-eco-0bcd151,drc,pass,1453.2
metal-eco-0bcd151,ir,pass,1513.1
metal-eco-0bcd151,mutants,pass,1653.9
metal-eco-0bcd151,exceptions,pass,2105.3
metal-eco-0bcd151,clocks,pass,2106.0
metal-eco-0bcd151,constrained,pass,2106.2
metal-eco-0bcd151,sdc,pass,2107.0
release-9b7e057,lock,pass,0.0
release-9b7e057,frozen,n/a,0.0
release-9b7e057,rebuilt,n/a,0.0
release-9b7e057,levels,n/a,0.0
release-9b7e057,goals,pass,0.0
release-9b7e057,faults,n/a,0.0
release-9b7e057,record,pass,0.0
release-9b7e057,antenna,n/a,22.9
release-9b7e057,design,pass,33.3
release-9b7e057,placement,pass,51.3
release-9b7e057,size,pass,51.8
release-9b7e057,structure,pass,66.8
release-9b7e057,grid,pass,74.0
release-9b7e057,lvs,pass,242.2
release-9b7e057,crossings,pass,323.3
release-9b7e057,equiv,pass,473.9
release-9b7e057,parasitics,pass,476.8
release-9b7e057,electrical,pass,477.7
release-9b7e057,slack,pass,481.2
release-9b7e057,corners,pass,483.9
release-9b7e057,bench,pass,606.7
release-9b7e057,macros,pass,812.4
release-9b7e057,power,pass,845.6
release-9b7e057,ir,pass,1036.7
release-9b7e057,coverage,pass,1082.9
release-9b7e057,gatesim,pass,1112.2
release-9b7e057,rtl,pass,1149.1
release-9b7e057,drc,pass,1322.7
release-9b7e057,routing,pass,1341.0
release-9b7e057,mutants,pass,1562.9
release-9b7e057,exceptions,pass,1842.5
release-9b7e057,clocks,pass,1843.0
release-9b7e057,constrained,pass,1843.4
release-9b7e057,sdc,pass,1844.4
signoff-6613cd6,frozen,n/a,0.0
signoff-6613cd6,rebuilt,n/a,0.0
signoff-6613cd6,levels,n/a,0.0
signoff-6613cd6,goals,pass,0.0
signoff-6613cd6,faults,n/a,0.0
signoff-6613cd6,record,n/a,0.0
signoff-6613cd6,lock,pass,0.1
signoff-6613cd6,antenna,n/a,18.8
signoff-6613cd6,placement,pass,33.2
signoff-6613cd6,design,pass,34.2
signoff-6613cd6,size,pass,36.3
signoff-6613cd6,structure,pass,46.4
signoff-6613cd6,grid,pass,55.7
signoff-6613cd6,crossings,pass,162.3
signoff-6613cd6,macros,pass,272.4
signoff-6613cd6,lvs,pass,313.1
signoff-6613cd6,equiv,pass,464.4
signoff-6613cd6,parasitics,pass,526.2
signoff-6613cd6,electrical,pass,526.2
signoff-6613cd6,corners,pass,529.6
signoff-6613cd6,slack,pass,529.9
signoff-6613cd6,coverage,pass,742.1
signoff-6613cd6,bench,pass,834.3
signoff-6613cd6,rtl,pass,913.7
signoff-6613cd6,gatesim,pass,1029.2
signoff-6613cd6,routing,pass,1170.1
signoff-6613cd6,power,pass,1195.5
signoff-6613cd6,ir,pass,1318.3
signoff-6613cd6,mutants,pass,1367.5
signoff-6613cd6,drc,pass,1371.0
signoff-6613cd6,exceptions,pass,2021.4
signoff-6613cd6,clocks,pass,2021.8
signoff-6613cd6,constrained,pass,2021.8
signoff-6613cd6,sdc,pass,2022.9
metal-eco-51b9100,rebuilt,n/a,0.0
metal-eco-51b9100,levels,n/a,0.0
metal-eco-51b9100,goals,pass,0.0
metal-eco-51b9100,faults,n/a,0.0
metal-eco-51b9100,record,n/a,0.0
metal-eco-51b9100,lock,pass,0.1
metal-eco-51b9100,antenna,n/a,24.1
metal-eco-51b9100,placement,pass,43.6
metal-eco-51b9100,design,pass,57.3
metal-eco-51b9100,size,pass,60.5
metal-eco-51b9100,grid,pass,63.7
metal-eco-51b9100,structure,pass,74.8
metal-eco-51b9100,frozen,pass,224.6
metal-eco-51b9100,equiv,pass,265.0
metal-eco-51b9100,parasitics,pass,281.1
metal-eco-51b9100,electrical,pass,282.0
metal-eco-51b9100,corners,pass,285.2
metal-eco-51b9100,slack,pass,287.8
metal-eco-51b9100,crossings,pass,331.5
metal-eco-51b9100,lvs,pass,404.0
metal-eco-51b9100,coverage,pass,440.3
metal-eco-51b9100,bench,pass,461.4
metal-eco-51b9100,power,pass,974.2
metal-eco-51b9100,macros,pass,977.1
metal-eco-51b9100,routing,pass,1184.9
metal-eco-51b9100,gatesim,pass,1326.9
metal-eco-51b9100,ir,pass,1334.7
metal-eco-51b9100,drc,pass,1337.2
metal-eco-51b9100,mutants,pass,1346.8
metal-eco-51b9100,rtl,pass,1444.0
metal-eco-51b9100,exceptions,pass,1860.7
metal-eco-51b9100,clocks,pass,1861.6
metal-eco-51b9100,constrained,pass,1862.1
metal-eco-51b9100,sdc,pass,1863.4
release-51b9100,frozen,n/a,0.0
release-51b9100,rebuilt,n/a,0.0
release-51b9100,levels,n/a,0.0
release-51b9100,goals,pass,0.0
release-51b9100,faults,n/a,0.0
release-51b9100,record,pass,0.0
release-51b9100,lock,pass,0.1
release-51b9100,antenna,n/a,21.6
release-51b9100,design,pass,37.1
release-51b9100,placement,pass,40.1
release-51b9100,size,pass,53.5
release-51b9100,grid,pass,62.0
release-51b9100,structure,pass,63.7
release-51b9100,equiv,pass,184.0
release-51b9100,crossings,pass,190.2
release-51b9100,lvs,pass,281.0
release-51b9100,coverage,pass,460.0
release-51b9100,bench,pass,508.1
release-51b9100,electrical,pass,509.4
release-51b9100,parasitics,pass,511.8
release-51b9100,corners,pass,514.6
release-51b9100,slack,pass,516.1
release-51b9100,macros,pass,741.8
release-51b9100,rtl,pass,991.3
release-51b9100,power,pass,1058.3
release-51b9100,gatesim,pass,1258.8
release-51b9100,ir,pass,1259.8
release-51b9100,routing,pass,1293.3
release-51b9100,mutants,pass,1345.9
release-51b9100,drc,pass,1353.4
release-51b9100,exceptions,pass,1950.1
release-51b9100,clocks,pass,1951.5
release-51b9100,constrained,pass,1951.6
release-51b9100,sdc,pass,1952.9
signoff-89c4db8,frozen,n/a,0.0
signoff-89c4db8,rebuilt,n/a,0.0
signoff-89c4db8,levels,n/a,0.0
signoff-89c4db8,goals,pass,0.0
signoff-89c4db8,faults,n/a,0.0
signoff-89c4db8,record,n/a,0.0
signoff-89c4db8,lock,pass,0.1
signoff-89c4db8,antenna,n/a,11.1
signoff-89c4db8,placement,pass,22.7
signoff-89c4db8,size,pass,22.9
signoff-89c4db8,structure,pass,25.1
signoff-89c4db8,grid,pass,40.3
signoff-89c4db8,design,pass,46.7
signoff-89c4db8,crossings,pass,104.1
signoff-89c4db8,equiv,pass,168.0
signoff-89c4db8,coverage,pass,177.2
signoff-89c4db8,bench,pass,179.2
signoff-89c4db8,lvs,pass,223.3
signoff-89c4db8,parasitics,pass,315.6
signoff-89c4db8,electrical,pass,315.6
signoff-89c4db8,corners,pass,317.0
signoff-89c4db8,slack,pass,318.1
signoff-89c4db8,macros,pass,401.9
signoff-89c4db8,power,pass,596.0
signoff-89c4db8,rtl,pass,623.9
signoff-89c4db8,gatesim,pass,726.2
signoff-89c4db8,ir,pass,820.9
signoff-89c4db8,routing,pass,868.1
signoff-89c4db8,mutants,pass,898.1
signoff-89c4db8,drc,pass,899.6
signoff-89c4db8,clocks,pass,1268.4
signoff-89c4db8,exceptions,pass,1268.4
signoff-89c4db8,constrained,pass,1268.5
signoff-89c4db8,sdc,pass,1269.3
signoff-1000-ca8b1cd,frozen,n/a,0.0
signoff-1000-ca8b1cd,rebuilt,n/a,0.0
signoff-1000-ca8b1cd,levels,n/a,0.0
signoff-1000-ca8b1cd,goals,pass,0.0
signoff-1000-ca8b1cd,faults,n/a,0.0
signoff-1000-ca8b1cd,record,n/a,0.0
signoff-1000-ca8b1cd,lock,pass,0.1
signoff-1000-ca8b1cd,antenna,n/a,15.2
signoff-1000-ca8b1cd,size,pass,25.2
signoff-1000-ca8b1cd,placement,pass,25.8
signoff-1000-ca8b1cd,structure,pass,29.3
signoff-1000-ca8b1cd,grid,pass,46.9
signoff-1000-ca8b1cd,design,pass,52.1
signoff-1000-ca8b1cd,crossings,pass,104.8
signoff-1000-ca8b1cd,coverage,pass,209.3
signoff-1000-ca8b1cd,lvs,pass,223.2
signoff-1000-ca8b1cd,bench,pass,231.3
signoff-1000-ca8b1cd,equiv,pass,232.0
signoff-1000-ca8b1cd,parasitics,pass,306.7
signoff-1000-ca8b1cd,electrical,pass,307.3
signoff-1000-ca8b1cd,corners,pass,308.2
signoff-1000-ca8b1cd,slack,pass,308.4
signoff-1000-ca8b1cd,macros,pass,319.6
signoff-1000-ca8b1cd,rtl,pass,587.4
signoff-1000-ca8b1cd,power,pass,659.1
signoff-1000-ca8b1cd,routing,pass,744.5
signoff-1000-ca8b1cd,ir,pass,812.3
signoff-1000-ca8b1cd,gatesim,pass,860.6
signoff-1000-ca8b1cd,drc,pass,879.0
signoff-1000-ca8b1cd,mutants,pass,882.2
signoff-1000-ca8b1cd,exceptions,pass,1409.4
signoff-1000-ca8b1cd,clocks,pass,1409.9
signoff-1000-ca8b1cd,constrained,pass,1410.0
signoff-1000-ca8b1cd,sdc,pass,1411.0
signoff-e03bf28,frozen,n/a,0.0
signoff-e03bf28,rebuilt,n/a,0.0
signoff-e03bf28,levels,n/a,0.0
signoff-e03bf28,goals,pass,0.0
signoff-e03bf28,faults,n/a,0.0
signoff-e03bf28,record,n/a,0.0
signoff-e03bf28,lock,pass,0.2
signoff-e03bf28,antenna,n/a,15.6
signoff-e03bf28,placement,pass,27.0
signoff-e03bf28,design,pass,29.0
signoff-e03bf28,size,pass,38.9
signoff-e03bf28,grid,pass,47.8
signoff-e03bf28,structure,pass,48.0
signoff-e03bf28,equiv,pass,104.2
signoff-e03bf28,crossings,pass,117.2
signoff-e03bf28,lvs,pass,223.9
signoff-e03bf28,parasitics,pass,336.3
signoff-e03bf28,electrical,pass,336.3
signoff-e03bf28,corners,pass,340.6
signoff-e03bf28,slack,pass,341.4
signoff-e03bf28,bench,pass,428.1
signoff-e03bf28,coverage,pass,433.2
signoff-e03bf28,macros,pass,433.7
signoff-e03bf28,rtl,pass,741.1
signoff-e03bf28,power,pass,853.0
signoff-e03bf28,routing,pass,876.2
signoff-e03bf28,gatesim,pass,938.4
signoff-e03bf28,ir,pass,966.4
signoff-e03bf28,drc,pass,1021.3
signoff-e03bf28,mutants,pass,1029.3
signoff-e03bf28,exceptions,pass,1648.5
signoff-e03bf28,clocks,pass,1649.2
signoff-e03bf28,constrained,pass,1649.4
signoff-e03bf28,sdc,pass,1650.4
signoff-1000-a06bfcd,frozen,n/a,0.0
signoff-1000-a06bfcd,rebuilt,n/a,0.0
signoff-1000-a06bfcd,levels,n/a,0.0
signoff-1000-a06bfcd,goals,pass,0.0
signoff-1000-a06bfcd,faults,n/a,0.0
signoff-1000-a06bfcd,record,n/a,0.0
signoff-1000-a06bfcd,lock,pass,0.1
signoff-1000-a06bfcd,antenna,n/a,14.8
signoff-1000-a06bfcd,design,pass,29.8
signoff-1000-a06bfcd,placement,pass,30.1
signoff-1000-a06bfcd,size,pass,38.0
signoff-1000-a06bfcd,structure,pass,45.9
signoff-1000-a06bfcd,grid,pass,47.5
signoff-1000-a06bfcd,equiv,pass,141.3
signoff-1000-a06bfcd,lvs,pass,164.9
signoff-1000-a06bfcd,crossings,pass,200.6
signoff-1000-a06bfcd,coverage,pass,428.0
signoff-1000-a06bfcd,bench,pass,431.1
signoff-1000-a06bfcd,macros,pass,522.6
signoff-1000-a06bfcd,parasitics,pass,618.7
signoff-1000-a06bfcd,electrical,pass,619.6
signoff-1000-a06bfcd,corners,pass,622.4
signoff-1000-a06bfcd,slack,pass,622.4
signoff-1000-a06bfcd,power,pass,672.1
signoff-1000-a06bfcd,routing,pass,907.8
signoff-1000-a06bfcd,ir,pass,958.2
signoff-1000-a06bfcd,drc,pass,992.0
signoff-1000-a06bfcd,gatesim,pass,993.3
signoff-1000-a06bfcd,mutants,pass,1005.5
signoff-1000-a06bfcd,rtl,pass,1050.8
signoff-1000-a06bfcd,exceptions,pass,1632.1
signoff-1000-a06bfcd,constrained,pass,1632.6
signoff-1000-a06bfcd,clocks,pass,1632.7
signoff-1000-a06bfcd,sdc,pass,1633.4
release-4178cb2,frozen,n/a,0.0
release-4178cb2,rebuilt,n/a,0.0
release-4178cb2,levels,n/a,0.0
release-4178cb2,goals,pass,0.0
release-4178cb2,faults,n/a,0.0
release-4178cb2,record,pass,0.0
release-4178cb2,lock,pass,0.1
release-4178cb2,antenna,n/a,17.0
release-4178cb2,design,pass,30.0
release-4178cb2,placement,pass,31.5
release-4178cb2,size,pass,33.9
release-4178cb2,structure,pass,44.3
release-4178cb2,grid,pass,49.4
release-4178cb2,crossings,pass,117.1
release-4178cb2,equiv,pass,182.8
release-4178cb2,bench,pass,200.8
release-4178cb2,lvs,pass,252.6
release-4178cb2,coverage,pass,317.1
release-4178cb2,electrical,pass,331.2
release-4178cb2,parasitics,pass,331.3
release-4178cb2,corners,pass,333.7
release-4178cb2,slack,pass,333.7
release-4178cb2,macros,pass,470.4
release-4178cb2,rtl,pass,544.1
release-4178cb2,power,pass,570.3
release-4178cb2,routing,pass,692.0
release-4178cb2,ir,pass,794.3
release-4178cb2,gatesim,pass,890.5
release-4178cb2,drc,pass,943.2
release-4178cb2,mutants,pass,944.8
release-4178cb2,exceptions,pass,1601.4
release-4178cb2,clocks,pass,1602.4
release-4178cb2,constrained,pass,1602.4
release-4178cb2,sdc,pass,1603.5
release-1000-4178cb2,frozen,n/a,0.0
release-1000-4178cb2,rebuilt,n/a,0.0
release-1000-4178cb2,levels,n/a,0.0
release-1000-4178cb2,goals,pass,0.0
release-1000-4178cb2,faults,n/a,0.0
release-1000-4178cb2,record,pass,0.0
release-1000-4178cb2,lock,pass,0.1
release-1000-4178cb2,antenna,n/a,14.6
release-1000-4178cb2,size,pass,26.6
release-1000-4178cb2,placement,pass,27.7
release-1000-4178cb2,structure,pass,28.7
release-1000-4178cb2,design,pass,43.0
release-1000-4178cb2,grid,pass,43.6
release-1000-4178cb2,crossings,pass,82.9
release-1000-4178cb2,equiv,pass,161.7
release-1000-4178cb2,coverage,pass,216.6
release-1000-4178cb2,lvs,pass,244.4
release-1000-4178cb2,parasitics,pass,358.5
release-1000-4178cb2,electrical,pass,359.5
release-1000-4178cb2,corners,pass,360.3
release-1000-4178cb2,slack,pass,361.2
release-1000-4178cb2,bench,pass,409.8
release-1000-4178cb2,power,pass,534.4
release-1000-4178cb2,routing,pass,665.8
release-1000-4178cb2,macros,pass,677.2
release-1000-4178cb2,ir,pass,755.5
release-1000-4178cb2,rtl,pass,793.0
release-1000-4178cb2,gatesim,pass,800.7
release-1000-4178cb2,mutants,pass,830.6
release-1000-4178cb2,drc,pass,834.7
release-1000-4178cb2,constrained,pass,1492.9
release-1000-4178cb2,exceptions,pass,1492.9
release-1000-4178cb2,clocks,pass,1493.0
release-1000-4178cb2,sdc,pass,1493.5
signoff-tall-45c9681,frozen,n/a,0.0
signoff-tall-45c9681,rebuilt,n/a,0.0
signoff-tall-45c9681,levels,n/a,0.0
signoff-tall-45c9681,goals,pass,0.0
signoff-tall-45c9681,faults,n/a,0.0
signoff-tall-45c9681,record,n/a,0.0
signoff-tall-45c9681,lock,pass,0.2
signoff-tall-45c9681,antenna,n/a,19.0
signoff-tall-45c9681,placement,pass,32.0
signoff-tall-45c9681,design,pass,35.3
signoff-tall-45c9681,size,pass,38.5
signoff-tall-45c9681,structure,pass,53.6
signoff-tall-45c9681,grid,pass,54.5
signoff-tall-45c9681,crossings,pass,132.3
signoff-tall-45c9681,equiv,pass,239.4
signoff-tall-45c9681,lvs,pass,418.6
signoff-tall-45c9681,electrical,pass,433.7
signoff-tall-45c9681,parasitics,pass,437.6
signoff-tall-45c9681,corners,pass,442.9
signoff-tall-45c9681,slack,pass,443.0
signoff-tall-45c9681,coverage,pass,547.5
signoff-tall-45c9681,macros,pass,721.8
signoff-tall-45c9681,bench,pass,874.7
signoff-tall-45c9681,routing,pass,1112.0
signoff-tall-45c9681,rtl,pass,1316.1
signoff-tall-45c9681,power,pass,1320.9
signoff-tall-45c9681,gatesim,pass,1337.0
signoff-tall-45c9681,ir,pass,1544.6
signoff-tall-45c9681,drc,pass,1623.3
signoff-tall-45c9681,mutants,pass,1629.9
signoff-tall-45c9681,exceptions,pass,2315.1
signoff-tall-45c9681,constrained,pass,2316.3
signoff-tall-45c9681,clocks,pass,2316.4
signoff-tall-45c9681,sdc,pass,2317.7
metal-eco-tall-deb74db,rebuilt,n/a,0.0
metal-eco-tall-deb74db,levels,n/a,0.0
metal-eco-tall-deb74db,goals,pass,0.0
metal-eco-tall-deb74db,faults,n/a,0.0
metal-eco-tall-deb74db,record,n/a,0.0
metal-eco-tall-deb74db,lock,pass,0.2
metal-eco-tall-deb74db,antenna,n/a,33.0
metal-eco-tall-deb74db,placement,pass,58.5
metal-eco-tall-deb74db,grid,pass,80.9
metal-eco-tall-deb74db,size,pass,83.6
metal-eco-tall-deb74db,design,pass,86.7
metal-eco-tall-deb74db,structure,pass,107.0
metal-eco-tall-deb74db,frozen,pass,312.5
metal-eco-tall-deb74db,equiv,pass,343.4
metal-eco-tall-deb74db,parasitics,pass,355.4
metal-eco-tall-deb74db,electrical,pass,355.6
metal-eco-tall-deb74db,slack,pass,377.0
metal-eco-tall-deb74db,corners,pass,393.0
metal-eco-tall-deb74db,crossings,pass,563.6
metal-eco-tall-deb74db,macros,pass,586.2
metal-eco-tall-deb74db,lvs,pass,624.1
metal-eco-tall-deb74db,coverage,pass,683.2
metal-eco-tall-deb74db,bench,pass,1277.6
metal-eco-tall-deb74db,power,pass,1461.6
metal-eco-tall-deb74db,routing,pass,1564.1
metal-eco-tall-deb74db,ir,pass,1781.1
metal-eco-tall-deb74db,rtl,pass,1972.8
metal-eco-tall-deb74db,gatesim,pass,2007.2
metal-eco-tall-deb74db,drc,pass,2069.6
metal-eco-tall-deb74db,mutants,pass,2099.5
metal-eco-tall-deb74db,exceptions,pass,2459.5
metal-eco-tall-deb74db,clocks,pass,2460.4
metal-eco-tall-deb74db,constrained,pass,2460.4
metal-eco-tall-deb74db,sdc,pass,2462.6
release-tall-8a6a78f,frozen,n/a,0.0
release-tall-8a6a78f,rebuilt,n/a,0.0
release-tall-8a6a78f,levels,n/a,0.0
release-tall-8a6a78f,goals,pass,0.0
release-tall-8a6a78f,faults,n/a,0.0
release-tall-8a6a78f,record,pass,0.0
release-tall-8a6a78f,lock,pass,0.3
release-tall-8a6a78f,antenna,n/a,27.9
release-tall-8a6a78f,placement,pass,41.7
release-tall-8a6a78f,size,pass,52.9
release-tall-8a6a78f,grid,pass,65.1
release-tall-8a6a78f,design,pass,67.6
release-tall-8a6a78f,structure,pass,68.1
release-tall-8a6a78f,equiv,pass,264.6
release-tall-8a6a78f,electrical,pass,289.0
release-tall-8a6a78f,parasitics,pass,290.6
release-tall-8a6a78f,slack,pass,301.2
release-tall-8a6a78f,corners,pass,303.3
release-tall-8a6a78f,lvs,pass,334.5
release-tall-8a6a78f,macros,pass,567.0
release-tall-8a6a78f,coverage,pass,567.5
release-tall-8a6a78f,crossings,pass,595.6
release-tall-8a6a78f,power,pass,745.3
release-tall-8a6a78f,bench,pass,762.3
release-tall-8a6a78f,rtl,pass,1182.9
release-tall-8a6a78f,ir,pass,1267.5
release-tall-8a6a78f,routing,pass,1400.3
release-tall-8a6a78f,gatesim,pass,1411.4
release-tall-8a6a78f,drc,pass,1450.9
release-tall-8a6a78f,mutants,pass,1475.7
release-tall-8a6a78f,exceptions,pass,1962.0
release-tall-8a6a78f,clocks,pass,1963.0
release-tall-8a6a78f,constrained,pass,1963.2
release-tall-8a6a78f,sdc,pass,1964.4
signoff-1ee40fa,frozen,n/a,0.0
signoff-1ee40fa,rebuilt,n/a,0.0
signoff-1ee40fa,levels,n/a,0.0
signoff-1ee40fa,goals,pass,0.0
signoff-1ee40fa,faults,n/a,0.0
signoff-1ee40fa,record,n/a,0.0
signoff-1ee40fa,lock,pass,0.3
signoff-1ee40fa,antenna,n/a,30.1
signoff-1ee40fa,placement,pass,50.9
signoff-1ee40fa,design,pass,52.4
signoff-1ee40fa,size,pass,55.6
signoff-1ee40fa,structure,pass,73.2
signoff-1ee40fa,grid,pass,94.2
signoff-1ee40fa,crossings,pass,163.3
signoff-1ee40fa,equiv,pass,291.5
signoff-1ee40fa,lvs,pass,475.4
signoff-1ee40fa,electrical,pass,671.1
signoff-1ee40fa,parasitics,pass,672.8
signoff-1ee40fa,corners,pass,677.2
signoff-1ee40fa,slack,pass,677.2
signoff-1ee40fa,coverage,pass,713.8
signoff-1ee40fa,macros,pass,795.0
signoff-1ee40fa,bench,pass,796.1
signoff-1ee40fa,rtl,pass,1084.8
signoff-1ee40fa,routing,pass,1154.0
signoff-1ee40fa,power,pass,1160.2
signoff-1ee40fa,ir,pass,1322.5
signoff-1ee40fa,gatesim,pass,1363.9
signoff-1ee40fa,drc,pass,1499.9
signoff-1ee40fa,mutants,pass,1530.1
signoff-1ee40fa,exceptions,pass,2346.6
signoff-1ee40fa,constrained,pass,2347.1
signoff-1ee40fa,clocks,pass,2347.2
signoff-1ee40fa,sdc,pass,2348.4
signoff-1000-1ee40fa,frozen,n/a,0.0
signoff-1000-1ee40fa,rebuilt,n/a,0.0
signoff-1000-1ee40fa,levels,n/a,0.0
signoff-1000-1ee40fa,goals,pass,0.0
signoff-1000-1ee40fa,faults,n/a,0.0
signoff-1000-1ee40fa,record,n/a,0.0
signoff-1000-1ee40fa,lock,pass,0.1
signoff-1000-1ee40fa,antenna,n/a,18.6
signoff-1000-1ee40fa,placement,pass,33.0
signoff-1000-1ee40fa,size,pass,38.5
signoff-1000-1ee40fa,structure,pass,48.2
signoff-1000-1ee40fa,design,pass,53.1
signoff-1000-1ee40fa,grid,pass,55.8
signoff-1000-1ee40fa,crossings,pass,94.0
signoff-1000-1ee40fa,equiv,pass,169.4
signoff-1000-1ee40fa,lvs,pass,205.7
signoff-1000-1ee40fa,coverage,pass,391.8
signoff-1000-1ee40fa,bench,pass,409.9
signoff-1000-1ee40fa,electrical,pass,427.9
signoff-1000-1ee40fa,parasitics,pass,429.3
signoff-1000-1ee40fa,corners,pass,432.4
signoff-1000-1ee40fa,slack,pass,432.4
signoff-1000-1ee40fa,macros,pass,693.5
signoff-1000-1ee40fa,rtl,pass,1007.9
signoff-1000-1ee40fa,routing,pass,1008.5
signoff-1000-1ee40fa,power,pass,1009.9
signoff-1000-1ee40fa,gatesim,pass,1128.9
signoff-1000-1ee40fa,ir,pass,1183.9
signoff-1000-1ee40fa,drc,pass,1217.0
signoff-1000-1ee40fa,mutants,pass,1242.6
signoff-1000-1ee40fa,exceptions,pass,1964.0
signoff-1000-1ee40fa,clocks,pass,1964.5
signoff-1000-1ee40fa,constrained,pass,1964.5
signoff-1000-1ee40fa,sdc,pass,1965.7
signoff-tall-1ee40fa,frozen,n/a,0.0
signoff-tall-1ee40fa,rebuilt,n/a,0.0
signoff-tall-1ee40fa,levels,n/a,0.0
signoff-tall-1ee40fa,goals,pass,0.0
signoff-tall-1ee40fa,faults,n/a,0.0
signoff-tall-1ee40fa,record,n/a,0.0
signoff-tall-1ee40fa,lock,pass,0.1
signoff-tall-1ee40fa,antenna,n/a,18.8
signoff-tall-1ee40fa,placement,pass,32.6
signoff-tall-1ee40fa,size,pass,38.0
signoff-tall-1ee40fa,structure,pass,47.2
signoff-tall-1ee40fa,grid,pass,57.6
signoff-tall-1ee40fa,design,pass,77.1
signoff-tall-1ee40fa,crossings,pass,100.6
signoff-tall-1ee40fa,lvs,pass,255.8
signoff-tall-1ee40fa,parasitics,pass,259.8
signoff-tall-1ee40fa,electrical,pass,260.1
signoff-tall-1ee40fa,equiv,pass,260.2
signoff-tall-1ee40fa,corners,pass,262.4
signoff-tall-1ee40fa,slack,pass,262.4
signoff-tall-1ee40fa,bench,pass,613.7
signoff-tall-1ee40fa,coverage,pass,613.8
signoff-tall-1ee40fa,macros,pass,613.9
signoff-tall-1ee40fa,power,pass,950.7
signoff-tall-1ee40fa,rtl,pass,1027.1
signoff-tall-1ee40fa,ir,pass,1107.0
signoff-tall-1ee40fa,routing,pass,1116.2
signoff-tall-1ee40fa,gatesim,pass,1156.9
signoff-tall-1ee40fa,drc,pass,1250.4
signoff-tall-1ee40fa,mutants,pass,1278.3
signoff-tall-1ee40fa,exceptions,pass,2122.0
signoff-tall-1ee40fa,constrained,pass,2122.6
signoff-tall-1ee40fa,clocks,pass,2122.7
signoff-tall-1ee40fa,sdc,pass,2123.9
