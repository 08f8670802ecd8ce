{
 "instances": [
  {
   "name": "r2$_DFF_PP0_",
   "master": "sg13g2_dfrbpq_1",
   "kind": "register",
   "pins": {
    "Q": {
     "new": "r2"
    },
    "CLK": {
     "clock": "r0$_DFF_PP0_"
    },
    "D": {
     "old": "n1"
    },
    "RESET_B": {
     "old": "rst_n"
    }
   }
  },
  {
   "name": "eco_1",
   "master": "sg13g2_and2_1",
   "kind": "logic",
   "pins": {
    "X": {
     "new": "eco_1_X"
    },
    "A": {
     "old": "r1_q"
    },
    "B": {
     "new": "r2"
    }
   }
  }
 ],
 "nets": [
  "r2",
  "eco_1_X"
 ],
 "rewire": [
  {
   "port": "y",
   "net": {
    "new": "eco_1_X"
   }
  },
  {
   "inst": "r1$_DFF_PP0_",
   "pin": "D",
   "net": {
    "old": "n4"
   }
  }
 ],
 "changed_endpoints": [
  {
   "port": "y",
   "change": "changed"
  },
  {
   "inst": "r1$_DFF_PP0_",
   "pin": "D",
   "change": "changed"
  },
  {
   "inst": "r2$_DFF_PP0_",
   "pin": "D",
   "change": "added"
  },
  {
   "inst": "r2$_DFF_PP0_",
   "pin": "RESET_B",
   "change": "added"
  }
 ],
 "removed_registers": [],
 "old_only_endpoints": [],
 "clock": [
  {
   "register": "r2$_DFF_PP0_",
   "clock_like": "r0$_DFF_PP0_"
  }
 ],
 "summary": {}
}